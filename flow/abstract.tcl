# Slice abstract for the top
source flow/common.tcl
load_checkpoint 3_4_place.odb

# Clip the pins to the outline before the views are written (flow/clip_pins.tcl)
source flow/clip_pins.tcl
clip_pins_to_die
set sdc_mode view
read_constraints
estimate_parasitics -placement

# Write the timing view of this session's corner
# Each view is written in a session of its own corner, so that none takes another's delays.
if {[llength $corners] != 1} {
    error "abstract: write one corner a session, not $corners"
}
write_timing_model $out/flow_slice_$corners.lib
puts "abstract: flow_slice $corners timing view written"

# Write the outline with its pins and blocked layers, from the slow corner's session
if {$corners eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/flow_slice.lef
    puts "abstract: flow_slice.lef written"
}
