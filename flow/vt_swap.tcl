# Threshold swap on a routed, extracted level: cells on failing setup paths take the SLVT flavour of
# their own cell, which has the same outline and pins, so that no wire moves and the extraction stays
# valid. repair_timing's own swap re-estimates the nets that it touches and stopped in the global
# router's callback on a routed database (signal 11 in GlobalRouter::addDirtyNet).

# The stage runs with SLVT among the flavours (VT_LIST), so its Liberty is read; its LEF joins the
# database, which holds the libraries that the level was built with
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
    if {[lsearch -exact $vt_list SLVT] < 0} {
        error "vt: SLVT is not among the flavours ($vt_list)"
    }
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

# SLVT master of a cell's LVT or RVT master, or nothing
proc slvt_master {master} {
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
        return ""
    }
    set twin [[ord::get_db] findMaster ${stem}SL]
    return [expr {$twin eq "NULL" ? "" : $twin}]
}

# Swap the data-path cells of every setup path under the margin at the slow corner, worst first, in
# rounds until no path is left under it or no cell is left to swap. Clock-tree cells are left alone.
# Hold at both corners is reported after each round.
proc swap_failing_paths {rounds {margin 0.0} {paths 2000}} {
    set block [ord::get_db_block]
    set swapped {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set failing [find_timing_paths -path_delay max -sort_by_slack -group_path_count $paths \
            -endpoint_path_count 1 -slack_max $margin -corner slow]
        if {![llength $failing]} break
        set this_round {}
        foreach path $failing {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set inst [$pin instance]
            if {$inst eq "NULL" || $inst eq ""} continue
            set db_inst [sta::sta_to_db_inst $inst]
            if {$db_inst eq "NULL"} continue
            set name [$db_inst getName]
            if {[dict exists $this_round $name]} continue
            set net [[$db_inst findITerm [lindex [lmap t [$db_inst getITerms] {expr {[$t isOutputSignal] ? [[$t getMTerm] getName] : [continue]}}] 0]] getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
            set master [[$db_inst getMaster] getName]
            set twin [slvt_master $master]
            if {$twin eq ""} continue
            dict set this_round $name $master
            }
        }
        if {![dict size $this_round]} break
        dict for {name master} $this_round {
            [$block findInst $name] swapMaster [slvt_master $master]
        }
        set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
        set hold_fast [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
        set hold_slow [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]]
        puts [format "vt: round %d, %d failing paths, %d cells to SLVT; setup %.1f ps, hold %.1f ps at FF, %.1f ps at SS" \
            $round [llength $failing] [dict size $this_round] $setup $hold_fast $hold_slow]
        set swapped [dict merge $swapped $this_round]
    }
    return $swapped
}

# Slower flavour for a cell on a failing hold path: an SLVT cell returns to the flavour it had, an LVT
# cell takes RVT. Only cells whose output keeps the given setup margin at the slow corner change, so
# that hold is mended without breaking setup; a round that leaves setup failing is undone.
proc mend_hold_paths {swapped rounds margin {paths 2000}} {
    set block [ord::get_db_block]
    set mended 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set failing [find_timing_paths -path_delay min -sort_by_slack -group_path_count $paths \
            -endpoint_path_count 1 -slack_max 0.0 -corner fast]
        if {![llength $failing]} break
        # Take every pin's name off the paths first: a further timing query frees the paths
        set names {}
        foreach path $failing {
            foreach point [get_property $path points] {
            lappend names [get_full_name [get_property $point pin]]
            }
        }
        set changes {}
        foreach pin_name [lsort -unique $names] {
            # A path that starts at a port (scan_in in shift mode) names the port, which is no pin
            set pin [get_pins -quiet $pin_name]
            if {$pin eq "" || [get_property $pin direction] ne "output"} continue
            set inst [$pin instance]
            if {$inst eq "NULL" || $inst eq ""} continue
            set db_inst [sta::sta_to_db_inst $inst]
            if {$db_inst eq "NULL"} continue
            set name [$db_inst getName]
            if {[dict exists $changes $name]} continue
            regexp {[^/]+$} [get_full_name $pin] port
            set net [[$db_inst findITerm $port] getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
            set master [[$db_inst getMaster] getName]
            if {[dict exists $swapped $name] && [string match *_SL $master]} {
                set slower [dict get $swapped $name]
            } elseif {[regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} {
                set slower ${stem}R
            } else {
                continue
            }
            if {[[ord::get_db] findMaster $slower] eq "NULL"} continue
            set setup [get_property $pin slack_max]
            if {$setup eq "INF" || $setup < $margin} continue
            dict set changes $name [list $master $slower]
        }
        if {![dict size $changes]} break
        dict for {name pair} $changes {
            [$block findInst $name] swapMaster [[ord::get_db] findMaster [lindex $pair 1]]
        }
        set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
        set hold_fast [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
        if {$setup < 0} {
            dict for {name pair} $changes {
                [$block findInst $name] swapMaster [[ord::get_db] findMaster [lindex $pair 0]]
            }
            puts [format "vt: hold round %d undone: setup %.1f ps with %d cells slower" $round $setup [dict size $changes]]
            break
        }
        incr mended [dict size $changes]
        puts [format "vt: hold round %d, %d failing paths, %d cells slower; setup %.1f ps, hold %.1f ps at FF" \
            $round [llength $failing] [dict size $changes] $setup $hold_fast]
    }
    return $mended
}

# Clock buffers whose sinks see a slew over the limit at the slow corner take the SLVT flavour, which
# drives the same wire faster; the tree's wires stay as they are
proc swap_slow_clock_buffers {limit} {
    set block [ord::get_db_block]
    set changed 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
        set twin [slvt_master $master]
        if {$twin eq ""} continue
        set pins {}
        foreach term [$output getITerms] {
            if {[$term isInputSignal]} {
                lappend pins [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
            }
        }
        if {![llength $pins]} continue
        lassign [worst_clock_slew $pins slow] slew where
        if {$slew > $limit} {
            $inst swapMaster $twin
            puts [format "vt: clock buffer %s to %s, slew %.1f ps at %s" [$inst getName] [$twin getName] $slew $where]
            incr changed
        }
    }
    return $changed
}

# Clock buffers that feed only one SRAM take SLVT where that SRAM's data inputs miss hold
# A later SRAM clock gives its inputs less hold, and their data paths may have no slower flavour left.
# Each buffer on the SRAM's own branch, up to the first one that feeds more, takes SLVT; the change is
# undone if setup fails.
proc speed_macro_clocks {} {
    set block [ord::get_db_block]
    set macros {}
    foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 200 \
                      -endpoint_path_count 1 -slack_max 0.0 -corner fast] {
        set inst [sta::sta_to_db_inst [[get_property $path endpoint] instance]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            dict set macros [$inst getName] $inst
        }
    }
    set changes {}
    dict for {name macro} $macros {
        set net [[$macro findITerm clk] getNet]
        while {$net ne "NULL" && [llength [input_terms $net]] == 1} {
            set driver [net_driver $net]
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
            set twin [slvt_master [[$driver getMaster] getName]]
            if {$twin ne ""} {
                dict set changes [$driver getName] [[$driver getMaster] getName]
                $driver swapMaster $twin
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
    if {$setup < 0} {
        dict for {name master} $changes {
            [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
        }
        puts [format "vt: SRAM clock buffers undone: setup %.1f ps" $setup]
        return 0
    }
    puts [format "vt: %d clock buffers of %d SRAMs to SLVT; setup %.1f ps, hold %.1f ps at FF" \
        [dict size $changes] [dict size $macros] $setup $hold]
    return [dict size $changes]
}

# Drivers of nets over the slew limit on the extraction take SLVT, which drives the same wire faster
# At the top, 65 pins of long strip nets with weak drivers (INVx1, OAI22x1, SDFHx1) read up to 388 ps
# at SS (top-signoff-8). Clock nets and macro outputs are left alone. Returns the cells swapped.
proc swap_slew_drivers {} {
    set report $::out/reports/vt_slew.rpt
    report_check_types -max_slew -violators -scenes slow -max_count 100000 > $report
    set file [open $report]
    set nets {}
    foreach line [split [read $file] "\n"] {
        if {[regexp {^(\S+/\S+)\s.*VIOLATED} $line -> pin]} {
            foreach net [get_nets -quiet -of [get_pins -quiet $pin]] {
                dict set nets [get_full_name $net] $net
            }
        }
    }
    close $file
    set swapped {}
    dict for {name net} $nets {
        foreach driver [get_pins -quiet -of $net -filter "direction == output"] {
            set inst [sta::sta_to_db_inst [$driver instance]]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
            set output NULL
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal]} {
                    set output [$term getNet]
                }
            }
            if {$output eq "NULL" || [$output getSigType] eq "CLOCK"} continue
            set twin [slvt_master [[$inst getMaster] getName]]
            if {$twin eq ""} continue
            dict set swapped [$inst getName] [[$inst getMaster] getName]
            $inst swapMaster $twin
        }
    }
    puts [format "vt: %d drivers of %d nets over the slew limit to SLVT; setup %.1f ps, hold %.1f ps at FF" \
        [dict size $swapped] [dict size $nets] [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
        [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
    return $swapped
}
