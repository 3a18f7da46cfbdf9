# Clock tree synthesis
source flow/common.tcl
source flow/backend.tcl
load_checkpoint 3_4_place.odb
read_constraints
set_clock_wires
set block [ord::get_db_block]
set db [ord::get_db]

# Give each tie load a tie cell of its own
# Synthesis left one tie cell driving constant bits all over the slice, with a slew of 1.6 ns.
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^TIE(HI|LO)x1_} $master -> kind]} {
        repair_tie_fanout -separation 1 $master/[expr {$kind eq "HI" ? "H" : "L"}]
    }
}

# Take the SRAMs off the clock net
# The tree builder would give them a tree of their own, apart from the registers' (see below).
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set term [$inst findITerm clk]
        lappend macro_pins $term
        $term disconnect
    }
}
puts "flow: [llength $macro_pins] SRAM clock pins taken off the clock net"

# Take the clock gates off the clock net, then build the register tree from the clk pin and a tree
# below each clock gate
# The tree builder puts clock gates on a tree of their own that meets the registers' only at the pin,
# so no clock path would be shared between gated and free registers and every path between them would
# carry the full derate of two 300 ps trees. The gates are hung on the register tree below instead.
# Small clusters of LVT buffers keep the slow corner's clock slew under 60 ps, and buffers every 35 um
# keep the long branches of the tall slice's tree from 105 ps. The tree builder finds no layout for its
# dummy loads when two corners are loaded (CTS-0118), so it balances without them.
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
        [$inst findITerm CLK] disconnect
    }
}
set gated_nets [lmap gate $gates {[[$gate findITerm GCLK] getNet] getName}]
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 -distance_between_buffers 35 \
    -balance_levels -repair_clock_nets -dont_use_dummy_load -clk_nets [join [concat clk $gated_nets]]
puts "flow: [llength $gates] clock gates taken off the clock net, register and gated trees built"

# Tree procedures
source flow/clock_tree.tcl

# Buffer the clk pin
# The root buffer stands at the middle of the registers, and the wire up to it from the pin had a slew of 120 ps.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net clk -buffer_name clkbuf_pin \
    -location [list [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [um [expr {[$core yMin] + 1000}]]]

# Run strong repeaters from the pin's buffer up to the tree's root
# In the tall slice the root stands about 160 um above the pin, and the small buffers that
# repair_clock_nets put on that wire took 230 ps of the insertion delay.
set pin_buffer [[lindex [input_terms [$block findNet clk]] 0] getInst]
set trunk_net [[$pin_buffer findITerm Y] getNet]
set roots [input_terms $trunk_net]
set root_x [expr {[tcl::mathop::+ {*}[lmap term $roots {lindex [$term getAvgXY] 1}]] / [llength $roots]}]
set root_y [expr {[tcl::mathop::+ {*}[lmap term $roots {lindex [$term getAvgXY] 2}]] / [llength $roots]}]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set chain {}
set previous $trunk_net
for {set k 0} {$k < [chain_length [$pin_buffer getLocation] [list $root_x $root_y] 38000.0] - 1} {incr k} {
    set repeater [clock_buffer clkbuf_trunk_$k $trunk_master {*}[$pin_buffer getLocation]]
    [$repeater findITerm A] connect $previous
    set previous [[$repeater findITerm Y] getNet]
    lappend chain $repeater
}
if {[llength $chain]} {
    spread_chain [concat $pin_buffer $chain] [$pin_buffer getLocation] [list $root_x $root_y]
    foreach term $roots {
        $term disconnect
        $term connect $previous
    }
}
puts "flow: [llength $chain] trunk repeaters from the clk pin to the tree's root"

# Buffer the long wires of the trunk before the branches are matched to it
repair_clock_nets -max_wire_length 40
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Give each SRAM a clock buffer beside its pin, on the logic side
set macro_buffer [$db findMaster BUFx8_ASAP7_75t_L]
set branches {}
set index 0
foreach term $macro_pins {
    lassign [$term getAvgXY] -> x y
    set box [[$term getInst] getBBox]
    set side [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -1 : 1}]
    set bx [expr {$side > 0 ? $x + 2500 : $x - 2500 - [$macro_buffer getWidth]}]
    set buffer [clock_buffer clkbuf_sram_$index $macro_buffer $bx [expr {$y - 1000}]]
    $term connect [[$buffer findITerm Y] getNet]
    lappend branches [list [$buffer findITerm A] [list "[[$term getInst] getName]/clk"]]
    incr index
}
foreach gate $gates {
    lappend branches [list [$gate findITerm CLK] [register_pins_below [[$gate findITerm GCLK] getNet]]]
}

# Hang the SRAMs and the clock gates on the register tree
lassign [::clock_arrival::measure clk] name registers means
set target [sta::time_sta_ui [dict get $means slow]]
set chosen [hang_branches $branches $target 0]

# Drive the clock gates that share a tap in one place from one buffer, and hang those buffers again
drive_gates $chosen $target 6

global_connect

# Legalize the tree buffers and tie cells
detailed_placement
estimate_parasitics -placement

# Read the constraints again against the built tree
# The port budgets then count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_tree 4_1_tree
report_corners 4_1_tree
write_db $out/4_1_tree.odb

# Repair slew and capacitance, then setup and hold at both corners
# Every SRAM input needs 50 ps of hold at each corner; 10 ps more covers the step to extracted parasitics.
# The 332 MAC inputs need about 52 ps each at FF: their budget counts from the registers' mean early
# arrival, and the capture clock's late arrival, about 270 ps down the tree, carries 5% derate each
# way. With BUFx2 (13 ps at FF) that took 1,287 buffers into the 20 x 24 um under the MAC pins, whose
# top rows then stood 73% full, and the routed-layout repair's detailed route of release-5 spent over
# four hours there. Here the repair may use the kit's HB delay cells (HB4xp67, 34 ps at FF, whose
# pins are drawn as BUFx2's), which the cell rules otherwise bar: on release-6's tree the same repair
# left 1,602 cells in that corner instead of 2,461, and those rows 57% full (review finding R57).
repair_design
repair_timing -setup -setup_margin 5 -skip_buffer_removal -repair_tns 100
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -skip_buffer_removal
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
global_connect

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies

estimate_parasitics -placement
report_clock_tree 4_1_cts
report_corners 4_1_cts
report_worst_paths 4_1_cts
report_cts -out_file $out/reports/4_1_cts_tree.rpt
write_db $out/4_1_cts.odb
