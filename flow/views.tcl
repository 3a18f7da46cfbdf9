# Slice hand-off views for the top
source flow/common.tcl
source flow/backend.tcl
if {[llength $corners] != 1} {
    error "views: write one corner a session, not $corners"
}

# Views of the final layout, of the routed one before its timing repair, or of the global route
# The top builds its tree and routes on the global route's views, so that it runs beside the slice's
# detailed routing; its repair on the routed layout reads the routed slice's views, and its sign-off
# the final ones.
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "final"}]
set checkpoint [dict get {grt 5_1_grt route 5_2_route final 6_final} $stage]
set views [dict get [list grt $out/views_grt route $out/views_route final $out/views] $stage]
file mkdir $views

# Open the layout in this session's corner alone
# With several corners loaded, every view would get the slow corner's clock-to-output and hide hold at the top.
load_checkpoint $checkpoint.odb
source flow/clip_pins.tcl
clip_pins_to_die
set_clock_wires
set ::clock_tree_built 1

# Read the constraints without port drivers, which the model would count into every arc
set sdc_mode view
read_constraints
if {$stage eq "grt"} {
    estimate_parasitics -global_routing
} else {
    read_spef $out/$checkpoint.spef
}

# Write the timing view of this corner
write_timing_model -library_name flow_slice_$corners -cell_name flow_slice $views/flow_slice_$corners.lib
puts "views: flow_slice $corners timing view written"

# Write the outline, the netlist and the parasitics once, from the slow corner's session
if {$corners eq "slow" && $stage ne "final"} {
    write_abstract_lef -bloat_occupied_layers $views/flow_slice.lef
} elseif {$corners eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/flow_slice.lef
    # Date the copies now, since make judges the top's stages by them
    foreach {from to} [list 6_final.v flow_slice.v 6_final.spef flow_slice.spef 6_final.gds flow_slice.gds] {
        file copy -force $out/$from $views/$to
        file mtime $views/$to [clock seconds]
    }
    puts "views: flow_slice LEF, netlist, SPEF and GDS written"
}
