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

# Take the core clock's gates off the clock net
# The gates are hung on the register trees below, as in the slice. Gates on hclk keep their place.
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

# Tree procedures
source flow/clock_tree.tcl

# Upsize the gates of wide register banks
# The merge's output gate clocks the 292 emulator output registers; as ICGx1 it gave its tree a
# 120 ps input slew and 60 ps of delay in top-final-2, where port skew missed by 3.5 ps.
set strong_gate [$db findMaster ICGx4_ASAP7_75t_R]
foreach gate $gates {
    set registers [llength [register_pins_below [[$gate findITerm GCLK] getNet]]]
    if {$registers > 64 && [[$gate getMaster] getName] ne [$strong_gate getName]} {
        $gate swapMaster $strong_gate
        puts "flow: [$gate getName] upsized to ICGx4 for $registers registers"
    }
}

# Split the core clock's registers into one group under each slice, each with a root buffer of its own
# The strip is over ten times as long as it is high, and one tree across it fed its east end through
# 170 um of repeaters, 200 ps after the west end. Each group's tree is fed from the trunk beside its
# slice's pin instead, so that a slice and the top logic under it share the trunk.
set slice_pins [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $slice_pins]
set pins [lmap term $slice_pins {lrange [$term getAvgXY] 1 2}]
set bounds {}
foreach left [lrange $pins 0 end-1] right [lrange $pins 1 end] {
    lappend bounds [expr {([lindex $left 0] + [lindex $right 0]) / 2}]
}

# Group of a point by its x
proc group_of {x} {
    set group 0
    foreach bound $::bounds {
        if {$x >= $bound} {
            incr group
        }
    }
    return $group
}

set members {}
foreach term [input_terms [$block findNet clk]] {
    dict lappend members [group_of [lindex [$term getAvgXY] 1]] $term
}
set group_roots {}
set group_nets {}
for {set group 0} {$group < 4} {incr group} {
    set terms [dict get $members $group]
    set xs [lmap term $terms {lindex [$term getAvgXY] 1}]
    set ys [lmap term $terms {lindex [$term getAvgXY] 2}]
    set root [clock_buffer clkbuf_group_$group [$db findMaster BUFx16f_ASAP7_75t_L] \
        [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set net [[$root findITerm Y] getNet]
    foreach term $terms {
        $term disconnect
        $term connect $net
    }
    lappend group_roots $root
    lappend group_nets [$net getName]
    puts "flow: register group $group has [llength $terms] clock pins"
}

# Build the groups' and the gated trees, and the hclk tree
# Clusters are smaller than the slice's: with 16 sinks over 30 um, the gated trees' leaves had a slew
# of 150 ps. Buffers every 35 um keep the long branches' slew down.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 20 \
    -distance_between_buffers 35 -repair_clock_nets -dont_use_dummy_load \
    -clk_nets [join [concat $group_nets hclk $gated_nets]]
puts "flow: [llength $gates] core clock gates taken off clk, group, gated and hclk trees built"
puts "flow: [mend_stray_sinks 40 [$db findMaster BUFx4_ASAP7_75t_L]] clock pins over 40 um from their leaf buffer fed apart"

# Remove the leaf buffers that the mend left without a load
# Where every pin of a leaf lay far from its buffer, the mend fed them all apart and the empty buffer
# stayed on its feed net. The finish's tidy removed it only after routing, and the feed's wire then ended
# in a via stack on an M1 piece under the minimum area (clkbuf_2_3__f_u_egress0.h0_clock, at
# (127.197, 30.015) um in top-signoff-11). The slice's tree had none (its finish removed 0 cells).
source flow/tidy.tcl
puts "flow: [remove_dangling_drivers] buffers without a load removed after the mend"

# Buffer both clock pins inside the core, the core clock's in the first row above the stores
set core [$block getCoreArea]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set store_top [tcl::mathfunc::max {*}[lmap inst [instances_of fakeregfile_128x64] {[$inst getBBox] yMax}]]
set pin_buffer [clock_buffer clkbuf_pin [$db findMaster BUFx16f_ASAP7_75t_L] \
    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {$store_top + 540}]]
[$pin_buffer findITerm A] connect [$block findNet clk]
set pin_net [[$pin_buffer findITerm Y] getNet]
set pin_box [[lindex [[$block findBTerm hclk] getBPins] 0] getBBox]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net hclk -buffer_name clkbuf_hclk_pin \
    -location [list [um [expr {[$core xMin] + 1000}]] [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]

# Lay a chain of repeaters from a net's driver towards a point and return its last output net
# The trunk's repeaters are strong and 38 um apart, so that fewer stages lie on the paths between the
# levels; the common part of those paths ends at the slices' taps. At 50 um apart (top-cts-8),
# repair_clock_nets added small buffers of its own on some of the 40 um and longer segments, and
# slices 0 and 1 were clocked 64 ps after slices 2 and 3 at SS.
proc lay_chain {net from to prefix} {
    set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
    set chain {}
    set previous $net
    for {set k 0} {$k < [chain_length $from $to 38000.0]} {incr k} {
        set repeater [clock_buffer clkbuf_${prefix}_$k $master {*}$from]
        [$repeater findITerm A] connect $previous
        set previous [[$repeater findITerm Y] getNet]
        lappend chain $repeater
    }
    spread_chain $chain $from $to
    return $previous
}

# Run the trunk west along the strip as a balanced tree with a tap at each slice's clk pin
# The trunk runs in the free rows between the egress stores and the slices. It splits at the middle
# of the four pins and again between each pair, so that every slice is reached through the same
# number of repeaters and the same length of wire.
set trunk_y [expr {[lindex $pins 0 1] - 4500}]
set middle [list [expr {([lindex $pins 0 0] + [lindex $pins 3 0]) / 2}] $trunk_y]
set middle_net [lay_chain $pin_net [$pin_buffer getLocation] $middle trunk]
set west [list [expr {([lindex $pins 0 0] + [lindex $pins 1 0]) / 2}] $trunk_y]
set east [list [expr {([lindex $pins 2 0] + [lindex $pins 3 0]) / 2}] $trunk_y]
set pair_nets [list [lay_chain $middle_net $middle $west trunk_west] [lay_chain $middle_net $middle $east trunk_east]]
set slice_nets {}
foreach term $slice_pins pin $pins group {0 1 2 3} {
    set pair [expr {$group < 2 ? 0 : 1}]
    set node [expr {$pair ? $east : $west}]
    set net [lay_chain [lindex $pair_nets $pair] $node $pin trunk_slice$group]
    $term connect $net
    lappend slice_nets $net
}

# Feed each group's root from its slice's tap through a delay chain
# A group's registers are to be clocked one slice insertion delay after the slice's pin, and the
# chain makes up what the group's own tree lacks.
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
set feed_nets {}
set delay_chains {}
for {set group 0} {$group < 4} {incr group} {
    set feed [odb::dbNet_create $block clknet_group_feed_$group]
    $feed setSigType CLOCK
    [[lindex $group_roots $group] findITerm A] connect $feed
    lappend feed_nets $feed
    lappend delay_chains {}
}

# Rebuild one group's delay chain with a given length, spread from its tap towards its root
# Branches hung on the chain's inner nets keep their place counted from the chain's end, so that a
# rebuilt chain leaves none of them undriven.
proc set_delay_chain {group length} {
    global block delay_chains delay_master slice_nets feed_nets group_roots
    set old_chain [lindex $delay_chains $group]
    set hung {}
    foreach buffer $old_chain {
        set output [[$buffer findITerm Y] getNet]
        if {$output ne [lindex $feed_nets $group]} {
            set from_end [expr {[llength $old_chain] - 1 - [lsearch -exact $old_chain $buffer]}]
            foreach term [input_terms $output] {
                if {[$term getInst] ni $old_chain} {
                    lappend hung [list $term $from_end]
                }
            }
        }
        odb::dbInst_destroy $buffer
        if {$output ne [lindex $feed_nets $group]} {
            odb::dbNet_destroy $output
        }
    }
    set chain {}
    set previous [lindex $slice_nets $group]
    for {set k 0} {$k < $length} {incr k} {
        set buffer [odb::dbInst_create $block $delay_master clkbuf_group_${group}_delay_$k]
        [$buffer findITerm A] connect $previous
        if {$k == $length - 1} {
            set previous [lindex $feed_nets $group]
        } else {
            set previous [odb::dbNet_create $block clknet_group_${group}_delay_$k]
            $previous setSigType CLOCK
        }
        [$buffer findITerm Y] connect $previous
        $buffer setPlacementStatus PLACED
        lappend chain $buffer
    }
    set tap [net_driver [lindex $slice_nets $group]]
    spread_chain $chain [$tap getLocation] [[lindex $group_roots $group] getLocation]
    lset delay_chains $group $chain
    foreach entry $hung {
        lassign $entry term from_end
        set index [expr {max(0, $length - 1 - $from_end)}]
        $term connect [[[lindex $chain $index] findITerm Y] getNet]
    }
}

# Each group's mean register arrival, off its slice's registers, at the slow corner
proc group_errors {} {
    global slice_pins slice_insertion
    estimate_parasitics -placement
    lassign [::clock_arrival::measure clk] name registers means
    set sums {0 0 0 0}
    set counts {0 0 0 0}
    dict for {pin corners} $registers {
        set group [group_of [lindex [[[sta::sta_to_db_pin $pin] getInst] getLocation] 0]]
        lset sums $group [expr {[lindex $sums $group] + [sta::time_sta_ui [dict get $corners slow]]}]
        lset counts $group [expr {[lindex $counts $group] + 1}]
    }
    set errors {}
    foreach term $slice_pins sum $sums count $counts {
        set pin [slow_arrival [input_pin $term]]
        lappend errors [expr {$sum / $count - $pin - $slice_insertion}]
    }
    puts "flow: groups off their slices by [join [lmap error $errors {format %+.1f $error}] { }] ps"
    return $errors
}

# Size the delay chains until each group falls within 8 ps of its slice's registers, legalizing each try
# A stage's delay is first taken as 24 ps, then as measured between a group's last two lengths. Each
# group keeps the best length tried.
proc balance_groups {} {
    global lengths
    set stages {24.0 24.0 24.0 24.0}
    set tried {{} {} {} {}}
    set last {}
    for {set round 0} {$round < 6} {incr round} {
        detailed_placement
        set errors [group_errors]
        set changed 0
        for {set group 0} {$group < 4} {incr group} {
            set length [lindex $lengths $group]
            set error [lindex $errors $group]
            if {[llength $last] && [lindex $last $group 0] != $length} {
                lassign [lindex $last $group] last_length last_error
                lset stages $group [expr {max(5.0, ($error - $last_error) / ($length - $last_length))}]
            }
            set group_tried [lindex $tried $group]
            dict set group_tried $length $error
            lset tried $group $group_tried
            set next [expr {max(1, $length - round($error / [lindex $stages $group]))}]
            if {abs($error) < 8 || [dict exists $group_tried $next]} continue
            lset lengths $group $next
            set_delay_chain $group $next
            set changed 1
        }
        set last [lmap length $lengths error $errors {list $length $error}]
        if {!$changed} break
    }
    for {set group 0} {$group < 4} {incr group} {
        set group_tried [lindex $tried $group]
        set best [lindex $lengths $group]
        if {![dict exists $group_tried $best]} continue
        dict for {length error} $group_tried {
            if {abs($error) < abs([dict get $group_tried $best])} {
                set best $length
            }
        }
        if {$best != [lindex $lengths $group]} {
            lset lengths $group $best
            set_delay_chain $group $best
        }
    }
    detailed_placement
    puts "flow: delay chains of [join $lengths { }]"
    group_errors
}

# Balance the groups against the slices before and after the stores and gates are hung
set slice_insertion [slice_insertion slow]
puts [format "flow: slice insertion from its slow view %.1f ps" $slice_insertion]
set lengths {}
for {set group 0} {$group < 4} {incr group} {
    set tap [net_driver [lindex $slice_nets $group]]
    lappend lengths [chain_length [$tap getLocation] [[lindex $group_roots $group] getLocation]]
    set_delay_chain $group [lindex $lengths end]
}

# Buffer the long wires left on both clocks, then balance
repair_clock_nets -max_wire_length 40
set_propagated_clock [all_clocks]
balance_groups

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
puts "flow: [dict size $stores] stores and [llength $gates] clock gates hung on the register trees"
global_connect
balance_groups
estimate_parasitics -placement

# Stop on a clock buffer or gate left without a driver
foreach inst [$block getInsts] {
    if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} continue
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && ([$term getNet] eq "NULL" || [net_driver [$term getNet]] eq "" && ![llength [[$term getNet] getBTerms]])} {
            error "flow: [$inst getName]/[[$term getMTerm] getName] has no driver"
        }
    }
}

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
