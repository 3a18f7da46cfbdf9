# Scan chain stitch
source flow/common.tcl
source flow/tidy.tcl
load_checkpoint 3_1_gplace.odb
read_constraints

set block [ord::get_db_block]

# Trace a clock pin back through buffers and clock gates to its port
proc clock_port {term} {
    set net [$term getNet]
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Sort flops into a serpentine: lanes along the core's long side, alternating in direction
proc serpentine {flops} {
    set core [[ord::get_db_block] getCoreArea]
    set upright [expr {[$core dy] >= [$core dx]}]
    set lane [expr {max(1.0, sqrt(3.0 * [um [$core dx]] * [um [$core dy]] / max(1, [llength $flops])))}]
    set keyed {}
    foreach flop $flops {
        set box [$flop getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        set cross [expr {$upright ? $x : $y}]
        set along [expr {$upright ? $y : $x}]
        set index [expr {int($cross / $lane)}]
        lappend keyed [list $index [expr {$index % 2 ? -$along : $along}] $flop]
    }
    set sorted [lsort -real -index 1 $keyed]
    return [lmap entry [lsort -integer -index 0 $sorted] {lindex $entry 2}]
}

# Net of an output pin, made if the pin drives nothing yet
proc output_net {term name} {
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $term connect $net
    }
    return $net
}

# Gather the scan flops of each clock
set flops_of {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock eq ""} {
        error "scan: no clock port found for [$inst getName]"
    }
    dict lappend flops_of $clock $inst
}
dict for {clock flops} $flops_of {
    puts "scan: [llength $flops] scan flops on $clock"
}

# Chains by level: each from its start to a scan_out port, on one clock
# At the top the clk chains start on the last slice's scan outputs, since the RTL already links the four
# slices from the scan_in ports. The slices' scan inputs then stay as the RTL has them.
if {$level eq "flow_slice"} {
    set chains {0 clk 1 clk 2 clk 3 clk}
} else {
    set chains {0 clk 1 clk 2 clk 3 clk 4 hclk}
}
set count_of {}
dict for {chain clock} $chains {
    dict incr count_of $clock
}
foreach clock [dict keys $flops_of] {
    if {![dict exists $count_of $clock]} {
        error "scan: no chain is planned for the flops on $clock"
    }
}

# Stitch each clock's serpentine, cut into chains of equal length
set report [open $out/reports/scan_chains.rpt w]
dict for {clock total} $count_of {
    set ordered [serpentine [dict get $flops_of $clock]]
    set members [lmap {chain chain_clock} $chains {expr {$chain_clock eq $clock ? $chain : [continue]}}]
    set size [expr {double([llength $ordered]) / $total}]
    set part 0
    foreach chain $members {
        set first [expr {int(round($part * $size))}]
        set last [expr {int(round(($part + 1) * $size)) - 1}]
        incr part
        set links [lrange $ordered $first $last]

        # Start at the scan_in port, or at the top on the last slice's scan output
        if {$level eq "flow_slice" || $clock eq "hclk"} {
            set port [$block findBTerm "scan_in\[$chain\]"]
            set previous [$port getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
                $port connect $previous
            }
        } else {
            set slice_output [[$block findInst u_slice3] findITerm "scan_out\[$chain\]"]
            set previous [odb::dbNet_create $block "slice_scan_out_$chain"]
            $slice_output disconnect
            $slice_output connect $previous
        }
        dict set start_of $chain $previous
        foreach flop $links {
            [$flop findITerm SI] connect $previous
            set previous [output_net [$flop findITerm QN] "[$flop getName]_scan"]
        }

        # End on the scan_out port, and drop its old net once nothing else is on it
        set port [$block findBTerm "scan_out\[$chain\]"]
        set old [$port getNet]
        $port disconnect
        $port connect $previous
        if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
        dict set length_of $chain [llength $links]
        puts $report "chain $chain clock $clock flops [llength $links] first [[lindex $links 0] getName] last [[lindex $links end] getName]"
        puts "scan: chain $chain on $clock stitched through [llength $links] flops"
    }
}
close $report

# Feed every scan enable from a buffer tree built by location
# Sinks are cut into columns by x and then into groups by y; each group gets a buffer at its centre,
# and the buffers are grouped the same way until the port drives few enough.
proc build_tree {port pins master fanout} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $port] getNet]
    set level 0
    while {[llength $pins] > $fanout} {
        set groups [expr {int(ceil(double([llength $pins]) / $fanout))}]
        set columns [expr {int(ceil(sqrt($groups)))}]
        set by_x {}
        foreach pin $pins {
            set box [$pin getBBox]
            lappend by_x [list $pin [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
        set by_x [lsort -real -index 1 $by_x]
        set per_column [expr {int(ceil(double([llength $by_x]) / $columns))}]
        set inputs {}
        set index 0
        for {set start 0} {$start < [llength $by_x]} {incr start $per_column} {
            set column [lsort -real -index 2 [lrange $by_x $start [expr {$start + $per_column - 1}]]]
            for {set first 0} {$first < [llength $column]} {incr first $fanout} {
                set group [lrange $column $first [expr {$first + $fanout - 1}]]
                set name "${port}_tree_${level}_$index"
                set net [odb::dbNet_create $block "${port}_net_${level}_$index"]
                incr index
                set buffer [odb::dbInst_create $block $master $name]
                set x 0.0
                set y 0.0
                foreach entry $group {
                    lassign $entry pin px py
                    $pin disconnect
                    $pin connect $net
                    set x [expr {$x + $px / [llength $group]}]
                    set y [expr {$y + $py / [llength $group]}]
                }
                $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
                $buffer setPlacementStatus PLACED
                [$buffer findITerm Y] connect $net
                [$buffer findITerm A] connect $root
                lappend inputs [$buffer findITerm A]
            }
        }
        puts "scan: $port tree level $level has [llength $inputs] buffers"
        set pins $inputs
        incr level
    }
}

set enables [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? [$inst findITerm SE] : [continue]}}]
set scan_en [[$block findBTerm scan_en] getNet]
foreach term [$scan_en getITerms] {
    lappend enables $term
}
build_tree scan_en [lsort -unique $enables] [[ord::get_db] findMaster BUFx4_ASAP7_75t_[dict get $lef_tag [lindex $vt_list 0]]] 24

# Remove the scan outputs' old tie-offs and tie cells left without loads
remove_dangling_drivers

# Trace each chain from its start to its end
proc trace_chain {net} {
    set count 0
    while 1 {
        set next ""
        foreach term [$net getITerms] {
            if {[[$term getMTerm] getName] eq "SI" && [string match SDFH* [[[$term getInst] getMaster] getName]]} {
                set next [$term getInst]
            }
        }
        if {$next eq ""} {
            return [list $count $net]
        }
        incr count
        set net [[$next findITerm QN] getNet]
    }
}
set report [open $out/reports/scan_chains.rpt a]
dict for {chain clock} $chains {
    lassign [trace_chain [dict get $start_of $chain]] count net
    set ends [concat [lmap port [$net getBTerms] {$port getName}] [lmap term [$net getITerms] {expr {[[[$term getInst] getMaster] isBlock] ? "[[$term getInst] getName]/[[$term getMTerm] getName]" : [continue]}}]]
    puts $report "chain $chain traced through $count flops to $ends"
    puts "scan: chain $chain traced through $count flops to $ends"
    if {$count != [dict get $length_of $chain] || [llength $ends] != 1} {
        error "scan: chain $chain does not trace through its [dict get $length_of $chain] flops to one end"
    }
}
close $report

# Leave no scan input or enable open
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] eq "NULL" || [[$inst findITerm SE] getNet] eq "NULL"} {
        error "scan: [$inst getName] is on no chain or has no scan enable"
    }
}

global_connect
check_constraints
write_db $out/3_2_stitch.odb
