# Back-end settings and reports
set stage_start [clock seconds]

# Time clock wires on M5, where the tree runs, instead of the platform's average of 51 ohm/um
proc set_clock_wires {} {
    set_wire_rc -clock -layer M5
}

# Open a checkpoint after the tree, with propagated clocks and the port budgets at the mean arrival
proc load_built_checkpoint {name} {
    load_checkpoint $name
    set_clock_wires
    set ::clock_tree_built 1
    read_constraints
}

# Extract parasitics, keep them as SPEF and annotate every corner with them
# The kit has one set of extraction rules, so each corner reads the same SPEF.
proc extract_corners {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    if {[llength $::corners] > 1} {
        foreach corner $::corners {
            read_spef -corner $corner $spef
        }
    } else {
        read_spef $spef
    }
}

# Pins of the clock network from the clk port down to the register and macro clock pins
proc clock_network_pins {} {
    set found {}
    set nets [get_nets [[[[ord::get_db_block] findBTerm clk] getNet] getName]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach pin [get_pins -quiet -of $net -filter "direction == input"] {
                lappend found $pin
                set cell [get_cells -of $pin]
                if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [get_property $cell ref_name]]} {
                    foreach output [get_pins -of $cell -filter "direction == output"] {
                        lappend next [get_nets -of $output]
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

# Worst clock slew in ps at one corner over a list of pins
proc worst_clock_slew {pins corner} {
    set scene [list [sta::find_scene $corner]]
    set worst 0.0
    set where ""
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        foreach edge {rise fall} {
            set slew [sta::Vertex_slew_scenes_string $vertex $edge $scene max 0 3]
            if {$slew > $worst} {
                set worst $slew
                set where [get_full_name $pin]
            }
        }
    }
    return [list $worst $where]
}

# Clock arrival in ps at each register and macro clock pin, by corner
# The SDC's own measure gives the register arrivals that the port budgets count from.
proc clock_arrivals {} {
    lassign [::clock_arrival::measure clk] name registers means
    set arrivals {}
    dict for {pin corners} $registers {
        dict for {corner time} $corners {
            dict set arrivals $corner [sta::get_full_name $pin] [sta::time_sta_ui $time]
        }
    }
    foreach pin [get_pins -quiet -of [get_cells -quiet -filter "ref_name =~ fake*"] -filter "name =~ *clk"] {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $times clk]} continue
        dict for {corner time} [dict get $times clk] {
            dict set arrivals $corner [get_full_name $pin] [sta::time_sta_ui $time]
        }
    }
    return $arrivals
}

# Slice insertion delay at a corner in ps: the middle of the clock tree paths in the slice's timing view
proc slice_insertion {corner} {
    set file [open $::slice_views/flow_slice_$corner.lib]
    set text [read $file]
    close $file
    if {![regexp {pin\("clk"\)(.*?)pin\(} $text -> clock_pin]} {
        error "flow: no clk pin in the slice's $corner view"
    }
    set values {}
    foreach kind {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)\s*.\s*values\("([-0-9.]+)"\)} $kind]
        if {![regexp $pattern $clock_pin -> value]} {
            error "flow: no ${kind}_clock_tree_path in the slice's $corner view"
        }
        lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Clock arrival in ps at each slice's clk pin, by corner
proc slice_pin_arrivals {} {
    set arrivals {}
    foreach pin [get_pins -quiet -of [get_cells -quiet -filter "ref_name == flow_slice"] -filter "name == clk"] {
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $times clk]} continue
        dict for {corner time} [dict get $times clk] {
            dict set arrivals $corner [get_full_name $pin] [sta::time_sta_ui $time]
        }
    }
    return $arrivals
}

# Report the tree: insertion delay, skew over the registers, macro arrivals and clock slew at each corner
proc report_clock_tree {stage} {
    set file [open $::out/reports/${stage}_clock.rpt w]
    set pins [clock_network_pins]
    set sinks [get_pins [sta::all_registers -clock_pins]]
    set arrivals [clock_arrivals]
    set slices [slice_pin_arrivals]
    set summary {}
    foreach corner $::corners {
        set registers {}
        set macros {}
        dict for {pin time} [dict get $arrivals $corner] {
            if {[string match *u_macro/*clk $pin]} {
                lappend macros [format "%s %.1f" $pin $time]
            } else {
                lappend registers $time
            }
        }
        set low [tcl::mathfunc::min {*}$registers]
        set high [tcl::mathfunc::max {*}$registers]
        set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
        lassign [worst_clock_slew $pins $corner] slew slew_pin
        lassign [worst_clock_slew $sinks $corner] sink_slew sink_pin
        puts $file [format "%s: registers %d, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
            $corner [llength $registers] $low $high $mean [expr {$high - $low}]]
        puts $file [format "%s: worst clock slew %.1f ps at %s, at clock pins %.1f ps at %s" $corner $slew $slew_pin $sink_slew $sink_pin]
        foreach macro $macros {
            puts $file "$corner: macro clock $macro ps"
        }
        lappend summary [format "%s insertion %.0f-%.0f mean %.0f skew %.0f slew %.0f ps" $corner $low $high $mean [expr {$high - $low}] $slew]

        # A slice's registers follow its pin by the insertion delay in its timing view
        if {[dict exists $slices $corner]} {
            set insertion [slice_insertion $corner]
            dict for {pin time} [dict get $slices $corner] {
                puts $file [format "%s: slice clock %s %.1f ps, its registers at %.1f ps, %+.1f ps off the top's mean" \
                    $corner $pin $time [expr {$time + $insertion}] [expr {$time + $insertion - $mean}]]
            }
        }
    }
    close $file
    report_clock_skew -digits 1 >> $::out/reports/${stage}_clock.rpt
    puts "$stage: clock [join $summary {; }]"
}

# Standard-cell area without fill, macro area and utilization of the core
proc placed_area {} {
    set block [ord::get_db_block]
    set cells 0.0
    set macros 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
            set cells [expr {$cells + $area}]
            incr count
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    return [list $count $cells $macros [expr {100.0 * ($cells + $macros) / $core_area}]]
}

# Report setup and hold at each corner with the area, and keep one summary line per stage
proc report_corners {stage} {
    set file $::out/reports/$stage.rpt
    set results {}
    foreach corner $::corners {
        set scene [sta::find_scene $corner]
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
        lappend results [format "%s setup %.1f tns %.1f hold %.1f hold_tns %.1f" $corner $setup $tns $hold $hold_tns]
    }
    report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $file
    report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 1 >> $file
    report_checks -path_delay min -corner slow -group_path_count 3 -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    lassign [placed_area] count cells macros utilization
    set area [format "cells %d, cell area %.0f um2, macros %.0f um2, utilization %.1f%%" $count $cells $macros $utilization]
    set elapsed [expr {[clock seconds] - $::stage_start}]
    set line [format "%s: %s; %s; %d s" $stage [join $results {; }] $area $elapsed]
    set summary [open $::out/reports/backend_summary.txt a]
    puts $summary "[clock format [clock seconds] -format {%Y-%m-%d %H:%M}] $line"
    close $summary
    puts $line
}
