# Top clock tree synthesis
source flow/common.tcl
source flow/backend.tcl
load_checkpoint 3_4_place.odb
read_constraints
set_clock_wires
set block [ord::get_db_block]
set db [ord::get_db]

# Give each tie load a tie cell of its own
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {^TIE(HI|LO)x1_} $master -> kind]} {
        repair_tie_fanout -separation 1 $master/[expr {$kind eq "HI" ? "H" : "L"}]
    }
}

# Take the slices and the egress stores off the core clock
# The slices get a trunk of their own below, and the stores are hung on the register tree like the
# slice's SRAMs, so that the tree builder gives neither a separate macro tree.
set slice_pins {}
set store_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getName] ne "clk"} continue
        if {[$master getName] eq "flow_slice"} {
            lappend slice_pins $term
        } else {
            lappend store_pins $term
        }
        $term disconnect
    }
}
if {[llength $slice_pins] != 4} {
    error "flow: expected four slice clock pins on clk, found [llength $slice_pins]"
}
puts "flow: [llength $slice_pins] slice and [llength $store_pins] store clock pins taken off clk"

# Take the core clock's gates off the clock net, then build the register trees of both clocks
# The gates are hung on the register tree below, as in the slice. Gates on hclk keep their place.
# Clusters are smaller than the slice's: with 16 sinks over 30 um, the gated trees' leaves had a slew of 150 ps.
set gates {}
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    set term [$inst findITerm CLK]
    if {[[$term getNet] getName] eq "clk"} {
        lappend gates $inst
        $term disconnect
    }
}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 20 \
    -balance_levels -repair_clock_nets -dont_use_dummy_load -clk_nets [join [concat clk hclk $gated_nets]]
puts "flow: [llength $gates] core clock gates taken off clk, register and gated trees built"

# Tree procedures
source flow/clock_tree.tcl

# Buffer both clock pins inside the core
set core [$block getCoreArea]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]

# Find the register tree's root below the buffers that the tree builder put on the wire from the pin
# The root is fed from the trunk below, so those buffers go.
set net [$block findNet clk]
while {1} {
    set loads [input_terms $net]
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || [string match clkbuf* [$inst getName]]} break
    set output [[$inst findITerm Y] getNet]
    foreach term [input_terms $output] {
        $term disconnect
        $term connect $net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
set register_roots [lmap term [input_terms $net] {$term getInst}]
puts "flow: register tree root [join [lmap root $register_roots {$root getName}]]"
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net clk -buffer_name clkbuf_pin \
    -location [list [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] [um [expr {[$core yMin] + 1000}]]]
set pin_box [[lindex [[$block findBTerm hclk] getBPins] 0] getBBox]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net hclk -buffer_name clkbuf_hclk_pin \
    -location [list [um [expr {[$core xMin] + 1000}]] [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]
set pin_buffer [[lindex [input_terms [$block findNet clk]] 0] getInst]
set pin_net [[$pin_buffer findITerm Y] getNet]

# Lay a chain of repeaters from a net's driver towards a point and return its last output net
proc lay_chain {net from to prefix} {
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    set chain {}
    set previous $net
    for {set k 0} {$k < [chain_length $from $to]} {incr k} {
        set repeater [clock_buffer clkbuf_${prefix}_$k $master {*}$from]
        [$repeater findITerm A] connect $previous
        set previous [[$repeater findITerm Y] getNet]
        lappend chain $repeater
    }
    spread_chain $chain $from $to
    return $previous
}

# Run the slice trunk west along the strip as a balanced tree with a tap at each slice's clk pin
# The trunk runs in the free rows between the egress stores and the slices. It splits at the middle
# of the four pins and again between each pair, so that every slice is reached through the same
# number of repeaters and the same length of wire.
set pins [lmap term $slice_pins {lrange [$term getAvgXY] 1 2}]
set pin_xs [lsort -integer [lmap pin $pins {lindex $pin 0}]]
set trunk_y [expr {[lindex $pins 0 1] - 4500}]
set middle [list [expr {([lindex $pin_xs 0] + [lindex $pin_xs 3]) / 2}] $trunk_y]
set start [$pin_buffer getLocation]
set middle_net [lay_chain $pin_net $start $middle trunk]
set west [list [expr {([lindex $pin_xs 0] + [lindex $pin_xs 1]) / 2}] $trunk_y]
set east [list [expr {([lindex $pin_xs 2] + [lindex $pin_xs 3]) / 2}] $trunk_y]
set pair_nets [list [lay_chain $middle_net $middle $west trunk_west] [lay_chain $middle_net $middle $east trunk_east]]
foreach term $slice_pins pin $pins {
    set pair [expr {[lindex $pin 0] < [lindex $middle 0] ? 0 : 1}]
    set node [expr {$pair ? $east : $west}]
    set name [[$term getInst] getName]
    $term connect [lay_chain [lindex $pair_nets $pair] $node $pin trunk_$name]
}

# Feed the register tree from the trunk's middle through a delay chain
# The registers are to be clocked one slice insertion delay after the slice pins, and the chain beside
# the tree's root makes up what the tree itself lacks. The common path up to the middle keeps
# the derate off most of the trunk for paths between the top and the slices.
set root_net [odb::dbNet_create $block clknet_register_root]
$root_net setSigType CLOCK
foreach root $register_roots {
    set term [$root findITerm A]
    $term disconnect
    $term connect $root_net
}
set root_location [[lindex $register_roots 0] getLocation]
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
set delay_chain {}

# Rebuild the delay chain with a given length between the trunk's middle and the register tree
proc set_delay_chain {length} {
    global block delay_chain delay_master middle middle_net root_net root_location
    foreach buffer $delay_chain {
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        if {$output ne $root_net} {
            odb::dbNet_destroy $output
        }
    }
    set delay_chain {}
    set previous $middle_net
    for {set k 0} {$k < $length} {incr k} {
        set buffer [odb::dbInst_create $block $delay_master clkbuf_register_delay_$k]
        [$buffer findITerm A] connect $previous
        if {$k == $length - 1} {
            set previous $root_net
        } else {
            set previous [odb::dbNet_create $block clknet_register_delay_$k]
            $previous setSigType CLOCK
        }
        [$buffer findITerm Y] connect $previous
        $buffer setPlacementStatus PLACED
        lappend delay_chain $buffer
    }
    spread_chain $delay_chain $middle $root_location
}

# Offset of the registers' mean arrival from the slice pins plus their insertion, at the slow corner
proc balance_error {} {
    global slice_pins slice_insertion
    estimate_parasitics -placement
    lassign [::clock_arrival::measure clk] name registers means
    set mean [sta::time_sta_ui [dict get $means slow]]
    set pins [lmap term $slice_pins {slow_arrival [input_pin $term]}]
    set slices [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
    puts [format "flow: registers at %.1f ps, slice pins at %s ps" $mean [join [lmap pin $pins {format %.1f $pin}] " "]]
    return [expr {$mean - $slices - $slice_insertion}]
}

# Size the delay chain until the registers fall within 8 ps of the slices' registers, legalizing each try
# A stage's delay is first taken as 24 ps, then as measured between the last two lengths. The best
# length tried is kept.
proc balance_registers {} {
    global length
    set stage 24.0
    set tried {}
    for {set round 0} {$round < 6} {incr round} {
        detailed_placement
        set error [balance_error]
        puts [format "flow: delay chain of %d, registers %+.1f ps off the slices" $length $error]
        if {[info exists last_length] && $last_length != $length} {
            set stage [expr {max(5.0, ($error - $last_error) / ($length - $last_length))}]
        }
        dict set tried $length $error
        set last_length $length
        set last_error $error
        if {abs($error) < 8} return
        set next [expr {max(1, $length - round($error / $stage))}]
        if {[dict exists $tried $next]} break
        set length $next
        set_delay_chain $length
    }
    set best $length
    dict for {tried_length tried_error} $tried {
        if {abs($tried_error) < abs([dict get $tried $best])} {
            set best $tried_length
        }
    }
    if {$best != $length} {
        set length $best
        set_delay_chain $length
        detailed_placement
        puts [format "flow: delay chain of %d kept, registers %+.1f ps off the slices" $length [balance_error]]
    }
}

# Balance the registers against the slices before and after the stores and gates are hung
set slice_insertion [slice_insertion slow]
puts [format "flow: slice insertion from its slow view %.1f ps" $slice_insertion]
set length 1
set_delay_chain $length

# Buffer the long wires left on both clocks, then balance
repair_clock_nets -max_wire_length 40
set_propagated_clock [all_clocks]
balance_registers

# Give each store a clock buffer beside its clock pins, on the logic side, and hang the stores on the register tree
set macro_buffer [$db findMaster BUFx8_ASAP7_75t_L]
set stores {}
foreach term $store_pins {
    dict lappend stores [[$term getInst] getName] $term
}
set branches {}
set index 0
dict for {store terms} $stores {
    lassign [[lindex $terms 0] getAvgXY] -> x y
    set buffer [clock_buffer clkbuf_store_$index $macro_buffer $x [expr {$y - 1000}]]
    set sinks {}
    foreach term $terms {
        $term connect [[$buffer findITerm Y] getNet]
        lappend sinks [input_pin $term]
    }
    lappend branches [list [$buffer findITerm A] $sinks]
    incr index
}
foreach gate $gates {
    lappend branches [list [$gate findITerm CLK] [register_pins_below [[$gate findITerm GCLK] getNet]]]
}
lassign [::clock_arrival::measure clk] name registers means
set target [sta::time_sta_ui [dict get $means slow]]
set chosen [hang_branches $branches $target 0]
drive_gates $chosen $target 6 1
puts "flow: [dict size $stores] stores and [llength $gates] clock gates hung on the register tree"
global_connect
balance_registers
estimate_parasitics -placement

# Read the constraints again against the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_tree 4_1_tree
report_corners 4_1_tree
write_db $out/4_1_tree.odb

# Repair slew and capacitance, then setup and hold at both corners
repair_design
repair_timing -setup -setup_margin 5 -skip_buffer_removal -repair_tns 100
repair_timing -hold -hold_margin 10 -skip_buffer_removal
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
