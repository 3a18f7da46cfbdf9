# Slice port budgets from the top's placement
source flow/common.tcl
if {[llength $corners] != 1} {
    error "budgets: measure one corner a session, not $corners"
}

# Time the placed top in the functional mode
set checkpoint [expr {[info exists ::env(CHECKPOINT)] ? $::env(CHECKPOINT) : "3_4_place.odb"}]
load_checkpoint $checkpoint
set sdc_mode func
read_constraints
estimate_parasitics -placement

# Read the budgets back from the slice's constraints
# The file runs in a bare interpreter whose tool commands are stubs, so that only the maximum
# port delays, by port pattern, and the assumed load and driver are kept.
set reader [interp create]
$reader eval {
    rename source {}
    proc unknown {args} { return $args }
    proc get_ports {patterns} { return $patterns }
    proc keep_budget {direction arguments} {
        set at [lsearch -exact $arguments -max]
        if {$at < 0} return
        foreach pattern [lindex $arguments end] {
            dict set ::budgets $direction $pattern [lindex $arguments $at+1]
        }
    }
    proc set_input_delay {args} { keep_budget input $args }
    proc set_output_delay {args} { keep_budget output $args }
    proc set_load {value args} { set ::load $value }
    proc set_driving_cell {args} { set ::driver [lindex $args [lsearch -exact $args -lib_cell]+1] }
    set budgets {input {} output {}}
    set sdc_mode func
}
set file [open constraints/flow_slice.sdc]
$reader eval [read $file]
close $file
lassign [$reader eval {list $budgets $load $driver}] budgets slice_load slice_driver
interp delete $reader

# Budget of one slice pin, empty where there is none
proc budget_of {name direction} {
    dict for {pattern delay} [dict get $::budgets $direction] {
        if {[string match $pattern $name]} {
            return $delay
        }
    }
    return ""
}

# Arrival in ps at one pin of a path
proc arrival_at {path_end pin_name} {
    foreach point [get_property $path_end points] {
        if {[get_full_name [get_property $point pin]] eq $pin_name} {
            return [get_property $point arrival]
        }
    }
    error "budgets: $pin_name is not on the path"
}

# Worst time the top needs after a slice output, over both edges
# This is the top's delay from the pin to the end plus the end's setup or output delay. It leaves
# out the clock uncertainty, which the slice's own check already takes off the period. Only the
# difference from the pin's arrival is used, because with ideal clocks the tool takes the clock
# tree path of the slice's view off every clock-to-output arc.
proc after_output {pin} {
    set name [get_full_name $pin]
    set worst {}
    foreach edge {rise fall} {
        foreach path_end [find_timing_paths -${edge}_through $pin -path_delay max] {
            set points [get_property $path_end points]
            set top_delay [expr {[get_property [lindex $points end] arrival] - [arrival_at $path_end $name]}]
            set needed [expr {$top_delay + [sta::time_sta_ui [$path_end margin]]}]
            if {$worst eq "" || $needed > [lindex $worst 0]} {
                set worst [list $needed $edge [get_full_name [get_property $path_end endpoint]] \
                    [get_name [get_property $path_end endpoint_clock]]]
            }
        }
    }
    return $worst
}

# Latest arrival at a slice input, over both edges
proc before_input {pin} {
    set worst {}
    foreach edge {rise fall} {
        foreach path_end [find_timing_paths -${edge}_to $pin -path_delay max] {
            set arrival [get_property [lindex [get_property $path_end points] end] arrival]
            if {$worst eq "" || $arrival > [lindex $worst 0]} {
                set worst [list $arrival $edge [get_full_name [get_property $path_end startpoint]] \
                    [get_name [get_property $path_end startpoint_clock]]]
            }
        }
    }
    return $worst
}

# Measure every budgeted port of every instance, with the load on outputs and the slew at inputs
# Test ports are budgeted for the shift mode, and the raw reset is bounded by its own maximum delay.
set groups {"mac inputs" "mac_tready" "south outputs" "south inputs"}
set results {}
set missing {}
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == flow_slice"] {get_full_name $cell}]]
foreach inst $slices {
    foreach pin [get_pins $inst/*] {
        set name [get_property $pin lib_pin_name]
        set direction [get_property $pin direction]
        if {[string match scan_* $name] || $name eq "test_mode"} continue
        set budget [budget_of $name $direction]
        if {$budget eq ""} continue
        set side [expr {[string match mac_* $name] ? "mac" : "south"}]
        if {$direction eq "output"} {
            set group [expr {$side eq "mac" ? "mac_tready" : "south outputs"}]
            set worst [after_output $pin]
            set electrical [expr {[[$pin net] capacitance [sta::cmd_scene] max] * 1e15}]
        } else {
            set group "$side inputs"
            set worst [before_input $pin]
            set electrical [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        if {$worst eq ""} {
            lappend missing [get_full_name $pin]
            continue
        }
        lassign $worst measured edge other clock
        dict lappend results $group [list [expr {$budget - $measured}] $budget $measured $inst $name $edge $other $clock $electrical]
    }
    puts "budgets: $inst measured"
}

# Write the worst of the four instances per group
set report [open $out/reports/port_budgets.txt w]
puts $report "Slice port budgets against the top's placement ($checkpoint, $corners corner, placement parasitics, ideal clocks)"
puts $report "An output's figure is the top's delay from the pin plus the setup or output delay at its end."
puts $report "An input's figure is the arrival at the pin from the top's register or input port. Times in ps.\n"
puts $report [format "%-14s %5s %7s %8s %7s  %-24s %s" group ports budget measured margin "worst port" "other end, clock, edge"]
set summary {}
set over_budget {}
foreach group $groups {
    set rows [lsort -real -index 0 [dict get $results $group]]
    lassign [lindex $rows 0] margin budget measured inst name edge other clock
    puts $report [format "%-14s %5d %7.0f %8.1f %7.1f  %-24s %s, %s, %s" \
        $group [llength $rows] $budget $measured $margin $inst/$name $other $clock $edge]
    lappend summary [format "%s: budget %.0f, measured %.1f, margin %.1f ps at %s" $group $budget $measured $margin $inst/$name]
    foreach row $rows {
        if {[lindex $row 0] < 0} {
            lappend over_budget [linsert $row 0 $group]
        }
    }
}

# Write each instance's worst figure
puts $report "\nWorst figure of each instance"
puts $report [format "%-14s%s" group [join [lmap inst $slices {format %10s $inst}] ""]]
foreach group $groups {
    set worst {}
    foreach row [dict get $results $group] {
        lassign $row margin budget measured inst
        if {![dict exists $worst $inst] || $measured > [dict get $worst $inst]} {
            dict set worst $inst $measured
        }
    }
    puts $report [format "%-14s%s" $group [join [lmap inst $slices {format %10.1f [dict get $worst $inst]}] ""]]
}

# Derive each bus's budget from its worst bit over the four instances, plus 10 ps, rounded up to 10 ps
# The frozen budgets take the worst of two placements this way, since placements of the same top read
# up to 26 ps apart; the frozen column shows whether this placement keeps within them.
set buses {}
foreach group $groups {
    foreach row [dict get $results $group] {
        lassign $row margin budget measured inst name
        set bus [regsub {\[\d+\]$} $name {}]
        set direction [expr {[string match *outputs $group] || $group eq "mac_tready" ? "out" : "in"}]
        if {![dict exists $buses $bus] || $measured > [lindex [dict get $buses $bus] 1]} {
            dict set buses $bus [list $direction $measured $budget $inst/$name]
        }
    }
}
puts $report "\nBudget of each bus from its worst bit over the four instances (ps)"
puts $report [format "%-12s %-4s %8s %8s %8s  %s" bus dir measured derived frozen "worst bit"]
foreach bus [lsort [dict keys $buses]] {
    lassign [dict get $buses $bus] direction measured budget worst
    set derived [expr {int(ceil(($measured + 10.0) / 10.0)) * 10}]
    puts $report [format "%-12s %-4s %8.1f %8d %8.0f  %s" $bus $direction $measured $derived $budget $worst]
    puts "budgets: bus $bus $direction measured [format %.1f $measured] derived $derived frozen [format %.0f $budget] at $worst"
}

# Write the heaviest load and the slowest input edge that the top puts on the pins
puts $report "\nLoad on outputs (fF) and slew at inputs (ps); the slice's constraints assume $slice_load fF and a $slice_driver driver"
foreach group $groups {
    set row [lindex [lsort -real -decreasing -index 8 [dict get $results $group]] 0]
    set unit [expr {[string match *inputs $group] ? "ps slew" : "fF load"}]
    puts $report [format "%-14s %8.1f %-8s %s" $group [lindex $row 8] $unit [lindex $row 3]/[lindex $row 4]]
}

# List every port over its budget, and the ports that no path reaches
puts $report "\nPorts over budget: [llength $over_budget]"
foreach row $over_budget {
    lassign $row group margin budget measured inst name edge other clock
    puts $report [format "%-14s %-24s %8.1f %7.1f  %s, %s, %s" $group $inst/$name $measured $margin $other $clock $edge]
}
puts $report "\nPorts without a timed path: [llength $missing]"
foreach pin $missing {
    puts $report "  $pin"
}
close $report

# Report the worst path of each group in full
set paths $out/reports/port_budgets_paths.rpt
file delete $paths
foreach group $groups {
    lassign [lindex [lsort -real -index 0 [dict get $results $group]] 0] margin budget measured inst name edge
    set side [expr {[string match *inputs $group] ? "to" : "through"}]
    report_checks -${edge}_$side [get_pins $inst/$name] -path_delay max -format full -fields {slew cap fanout} -digits 1 >> $paths
}

foreach line $summary {
    puts "budgets: $line"
}
puts "budgets: [llength $over_budget] ports over budget, [llength $missing] without a timed path, table in $out/reports/port_budgets.txt"
