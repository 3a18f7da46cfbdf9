# Clock tree touch-up of the routed slice, ahead of its timing repair (flow/eco_timing.tcl)
# Moves late register branches of the tree up and strengthens clock buffers with a slow slew
# (flow/clock_eco.tcl). The tree builder had fed 96 registers of the tall slice 62 ps after the mean,
# and their port registers broke the 50 ps port skew (slice-signoff-4). The edits are routed on the
# global router's guides and saved, and the repair opens them in a session of its own: in one session
# with the edits, repair_design stopped on the parasitics that they left behind (EST-0104).
source flow/common.tcl
source flow/backend.tcl
load_built_checkpoint 5_2_route.odb
set block [ord::get_db_block]
global_route -start_incremental
estimate_parasitics -global_routing
source flow/clock_tree.tcl
source flow/clock_eco.tcl
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
puts "eco: [move_late_branches 40 65] late clock branches moved up"
puts "eco: [upsize_slow_clock_buffers 66] clock buffers upsized"

# Legalize the upsized buffers with every other cell held
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict get $masters [$inst getName]] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
# Gcells that stay over capacity are left to the detailed router, as in the routing stage: the
# slice's first global route ends with 38 gcells over by one or two tracks under the MAC pins at its
# north-west corner, which detailed routing clears, and an incremental route that ends on them stops
# the stage (GRT-0116, release-5)
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/5_2_clock_congestion.rpt
# The incremental route may end over capacity without writing the report (the slice's repair in
# release-5: GRT-0115 and no report); GRT-0115 in the log is then the record
if {[file exists $out/reports/5_2_clock_congestion.rpt]} {
    set file [open $out/reports/5_2_clock_congestion.rpt]
    set overflow [regexp -all -line {^violation type:} [read $file]]
    close $file
    puts "clock: $overflow gcells over capacity left to the detailed router"
} else {
    puts "clock: no congestion report written; GRT-0115 above marks a route that ended over capacity"
}
write_db $out/5_2_clock.odb
