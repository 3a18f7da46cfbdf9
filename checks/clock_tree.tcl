# Clock insertion, skew and slew across both levels
set check clock
if {[catch {
    source checks/load_flat.tcl
    set annotated [load_flat]
    set limit [setting CLOCK_SLEW_LIMIT 60]
    set binding [setting CLOCK_SLEW_BINDING typical]
    set out $checks_build/clock
    file mkdir $out
    set report [open $out/${mode}_$corner.rpt w]
    set summary {}

    proc note {line} {
        puts "$::check: $line"
        puts $::report $line
        lappend ::summary $line
    }

    # Measure every register and SRAM clock pin
    # The latency is taken midway between early and late, as the port budgets count it.
    set latencies [::clock_arrival::latencies]
    set sinks [sta::all_registers -clock_pins]
    set clocked {}
    set groups {}
    dict for {clock pins} $latencies {
        dict for {pin corners} $pins {
            set name [get_full_name $pin]
            dict set clocked $name 1
            set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
            set kind [expr {[regexp {^(fakeram|fakeregfile)} [get_property [$pin instance] ref_name]] ? "sram" : "register"}]
            dict lappend groups [list $clock [level_of $name]] [list $time $kind $name]
            dict lappend groups [list $clock flat] [list $time $kind $name]
        }
    }
    puts "$check: [dict size $clocked] of [llength $sinks] register and SRAM clock pins clocked ([elapsed])"

    # Report insertion and skew
    foreach clock [lsort -unique [lmap key [dict keys $groups] {lindex $key 0}]] {
        foreach level {top u_slice0 u_slice1 u_slice2 u_slice3 flat} {
            set key [list $clock $level]
            if {![dict exists $groups $key] || ($level eq "flat" && ![dict exists $groups [list $clock u_slice0]])} continue
            set entries [lsort -real -index 0 [dict get $groups $key]]
            set times [lmap entry $entries {lindex $entry 0}]
            set low [lindex $times 0]
            set high [lindex $times end]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set srams [lmap entry $entries {if {[lindex $entry 1] ne "sram"} continue; lindex $entry 0}]
            set line [format "%s %s %s %s: %d sinks, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
                $mode $corner $clock $level [llength $times] $low $high $mean [expr {$high - $low}]]
            if {[llength $srams]} {
                append line [format ", %d SRAM clock pins %.1f to %.1f ps" [llength $srams] \
                    [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
            }
            note $line
            puts $report [format "    earliest %s, latest %s" [lindex $entries 0 2] [lindex $entries end 2]]
        }
    }

    # Stop on unclocked sinks
    set unclocked [lmap pin $sinks {if {[dict exists $clocked [get_full_name $pin]]} continue; get_full_name $pin}]
    if {[llength $unclocked]} {
        puts $report "unclocked: [join [lrange $unclocked 0 19] {, }]"
        close $report
        stop "$mode $corner: [llength $unclocked] register or SRAM clock pins see no clock, first [lindex $unclocked 0]"
    }

    # Walk each clock tree from its port
    set tree {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set pin [sta::find_pin [get_full_name $source]]
            set queue [$pin vertices]
            while {[llength $queue]} {
                set vertex [lindex $queue end]
                set queue [lrange $queue 0 end-1]
                set name [get_full_name [$vertex pin]]
                if {[dict exists $tree $name]} continue
                dict set tree $name [$vertex pin]
                set edges [$vertex out_edge_iterator]
                while {[$edges has_next]} {
                    set edge [$edges next]
                    if {[$edge role] in {wire combinational}} {
                        lappend queue [$edge to]
                    }
                }
                $edges finish
            }
        }
    }

    # Find the worst slew
    set slews {}
    dict for {name pin} $tree {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || ![string is double $slew]} {
            stop "no slew at clock pin $name"
        }
        lappend slews [list $slew $name]
    }
    set slews [lsort -real -decreasing -index 0 $slews]
    lassign [lindex $slews 0] worst worst_pin
    set over [llength [lmap entry $slews {if {[lindex $entry 0] <= $limit} continue; set entry}]]
    note [format "%s %s: worst clock slew %.1f ps at %s over %d pins of the trees, %d above %.0f ps" \
        $mode $corner $worst $worst_pin [dict size $tree] $over $limit]
    set worst_by_level {}
    foreach entry $slews {
        set level [level_of [lindex $entry 1]]
        if {![dict exists $worst_by_level $level]} {
            dict set worst_by_level $level $entry
        }
    }
    set parts {}
    foreach level {top u_slice0 u_slice1 u_slice2 u_slice3} {
        if {[dict exists $worst_by_level $level]} {
            lappend parts [format "%s %.1f ps" $level [lindex [dict get $worst_by_level $level] 0]]
        }
    }
    note "$mode $corner: worst clock slew by level: [join $parts {, }]"
    puts $report "worst clock slews:"
    foreach entry [lrange $slews 0 19] {
        puts $report [format "    %7.1f ps  %s" {*}$entry]
    }
    close $report

    set file [open $out/${mode}_$corner.txt w]
    puts $file [join $summary "\n"]
    close $file

    # Judge the slew
    set suffix [expr {$annotated ? "" : ", without parasitics, which is no sign-off result"}]
    if {$corner in $binding} {
        if {$worst > $limit} {
            stop [format "%s %s: clock slew %.1f ps at %s above %.0f ps%s" $mode $corner $worst $worst_pin $limit $suffix]
        }
        puts [format "$check: PASS %s %s clock slew %.1f ps within %.0f ps%s (%s)" $mode $corner $worst $limit $suffix [elapsed]]
    } else {
        puts [format "$check: PASS %s %s clock slew %.1f ps, %s the %.0f ps that binds at %s%s (%s)" $mode $corner $worst \
            [expr {$worst > $limit ? "above" : "within"}] $limit [join $binding {, }] $suffix [elapsed]]
    }
} message]} {
    puts "$check: FAIL $message"
    exit 1
}
exit 0
