# Flat timing across both levels
set check flat
if {[catch {
    source checks/load_flat.tcl
    set annotated [load_flat]
    set out $checks_build/flat
    file mkdir $out
    set report $out/${mode}_$corner.rpt

    # Data pins of a path, end first
    proc data_pins {path_end} {
        set start [get_full_name [get_property $path_end startpoint]]
        set names {}
        foreach pin [[$path_end path] pins] {
            set name [get_full_name $pin]
            lappend names $name
            if {$name eq $start} break
        }
        return $names
    }

    # Count violating endpoints and boundary crossings
    proc violations {side} {
        set count 0
        set across 0
        foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
            if {[get_property $path_end slack] >= 0} continue
            incr count
            set levels [lsort -unique [lmap name [data_pins $path_end] {level_of $name}]]
            if {[llength $levels] > 1} {
                incr across
            }
        }
        return [list $count $across]
    }

    # Collect the slice boundary pins
    set boundary {}
    foreach slice $slices {
        foreach pin [get_pins $slice/*] {
            if {[get_full_name $pin] ne "$slice/clk"} {
                lappend boundary $pin
            }
        }
    }

    # Worst slack across the boundaries
    proc boundary_slack {side} {
        set worst ""
        foreach path_end [find_timing_paths -path_delay $side -through $::boundary -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path_end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst eq ""} {
            stop "no $side path crosses a slice boundary"
        }
        return $worst
    }

    # Write the worst paths
    puts "$check: writing $report"
    set fields {slew cap fanout}
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded -fields $fields -digits 1 > $report
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded -fields $fields -digits 1 >> $report
    report_checks -path_delay max -through $boundary -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded -fields $fields -digits 1 >> $report
    report_checks -path_delay min -through $boundary -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded -fields $fields -digits 1 >> $report
    report_tns -digits 1 >> $report
    report_wns -digits 1 >> $report
    puts "$check: paths written ([elapsed])"

    # Gather the figures
    set setup_wns [worst_slack -max]
    set setup_tns [total_negative_slack -max]
    set hold_wns [worst_slack -min]
    set hold_tns [total_negative_slack -min]
    lassign [violations max] setup_count setup_across
    lassign [violations min] hold_count hold_across
    set boundary_setup [boundary_slack max]
    set boundary_hold [boundary_slack min]
    set line [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, %d violating endpoints (%d across a slice boundary); hold WNS %.1f ps, TNS %.1f ps, %d violating endpoints (%d across); worst across the boundary setup %.1f ps, hold %.1f ps" \
        $mode $corner $setup_wns $setup_tns $setup_count $setup_across $hold_wns $hold_tns $hold_count $hold_across $boundary_setup $boundary_hold]
    if {!$annotated} {
        append line "; without parasitics"
    }
    puts "$check: $line"
    set file [open $out/${mode}_$corner.txt w]
    puts $file $line
    close $file

    # Judge setup and hold
    set misses {}
    if {$setup_wns < 0} {
        lappend misses [format "setup WNS %.1f ps" $setup_wns]
    }
    if {$hold_wns < 0} {
        lappend misses [format "hold WNS %.1f ps" $hold_wns]
    }
    if {[llength $misses]} {
        stop "$mode $corner: [join $misses {, }] ([elapsed])"
    }
    puts "$check: PASS $mode $corner[expr {$annotated ? "" : " without parasitics, which is no sign-off result"}] ([elapsed])"
} message]} {
    puts "$check: FAIL $message"
    exit 1
}
exit 0
