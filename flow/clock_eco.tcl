# Clock tree touch-ups on a routed level, before its timing repair
# Uses the procedures of flow/clock_tree.tcl.

# Move late register branches of a built tree up to an earlier tap
# The tree builder can stand a branch buffer far from its sinks, beside an SRAM (slice-final-3: a
# level-5 buffer at the core's west edge fed 96 registers 70 um away through two repeaters, 60 ps after
# the registers' mean). A branch whose registers all lie over the limit after the mean, and whose
# driver's branch does not, moves up its own path to the root by as few taps as bring its registers
# within the limit, among taps whose driver lies within reach. It moves no further, since the repair
# had timed the paths through those registers on their late clock: moved to the mean, 96 registers
# of the flow table and the header capture lost 80 ps on their inputs. Returns the branches moved.
proc clock_sinks_below {net} {
    set sinks {}
    foreach term [input_terms $net] {
        set inst [$term getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend sinks {*}[clock_sinks_below [[$inst findITerm Y] getNet]]
        } else {
            lappend sinks $term
        }
    }
    return $sinks
}

proc move_late_branches {limit reach} {
    set block [ord::get_db_block]
    lassign [::clock_arrival::measure clk] name registers means
    set target [sta::time_sta_ui [dict get $means slow]]
    set reach [ord::microns_to_dbu $reach]
    # A branch is late when every sink below it is a register clocked over the limit after the mean
    set late {}
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || ![on_register_tree $inst]} continue
        set sinks [clock_sinks_below $output]
        if {![llength $sinks]} continue
        set times {}
        foreach term $sinks {
            set master [[$term getInst] getMaster]
            if {[$master isBlock] || [string match ICG* [$master getName]] || [[$term getMTerm] getName] ne "CLK"} {
                set times {}
                break
            }
            lappend times [slow_arrival [input_pin $term]]
        }
        if {[llength $times] && [tcl::mathfunc::min {*}$times] > $target + $limit} {
            dict set late [$inst getName] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        }
    }
    set moved 0
    dict for {name mean} $late {
        set inst [$block findInst $name]
        set parent [net_driver [[$inst findITerm A] getNet]]
        if {$parent ne "" && [dict exists $late [$parent getName]]} continue
        set input [$inst findITerm A]
        set delay [expr {$mean - [slow_arrival [input_pin $input]]}]
        lassign [$inst getLocation] x y
        set best ""
        set error [expr {$mean - $target}]
        foreach tap [tree_taps $inst] {
            lassign $tap net arrival
            set driver [net_driver $net]
            if {$driver eq ""} continue
            lassign [$driver getLocation] dx dy
            if {abs($dx - $x) + abs($dy - $y) > $reach} continue
            if {$arrival + $delay - $target <= $limit} {
                set error [expr {$arrival + $delay - $target}]
                set best $net
                break
            }
        }
        if {$best eq "" || $best eq [$input getNet]} continue
        $input disconnect
        $input connect $best
        puts [format "flow: clock branch %s (%d registers %+.1f ps off the mean) moved to %s, about %+.1f ps off" \
            $name [llength [clock_sinks_below [[$inst findITerm Y] getNet]]] [expr {$mean - $target}] [$best getName] $error]
        incr moved
    }
    return $moved
}

# Upsize clock buffers whose sinks see a slew over the limit at the slow corner
# Sign-off bounds the clock slew at the typical corner, about 0.85 of the slow corner's.
proc upsize_slow_clock_buffers {limit} {
    set block [ord::get_db_block]
    set ladder {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    set upsized 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set step [lsearch -exact $ladder $master]
        if {$step < 0 || $step == [llength $ladder] - 1} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
        set pins [lmap term [input_terms $output] {get_pins [input_pin $term]}]
        if {![llength $pins]} continue
        lassign [worst_clock_slew $pins slow] slew where
        if {$slew > $limit} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$step + 1}]]]
            puts [format "flow: clock buffer %s %s -> %s, slew %.1f ps at %s" [$inst getName] $master [lindex $ladder [expr {$step + 1}]] $slew $where]
            incr upsized
        }
    }
    return $upsized
}
