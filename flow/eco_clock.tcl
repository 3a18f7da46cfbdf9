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
global_route -end_incremental
write_db $out/5_2_clock.odb
