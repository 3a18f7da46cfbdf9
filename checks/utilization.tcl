# Utilization and outline of a level
set check utilization
if {[catch {
    set level $::env(LEVEL)
    set database $::env(UTILIZATION_ODB)
    set synthesized $::env(UTILIZATION_SYNTH)
    set targets {flow_slice 54.0 condor_ftu 52.0}
    set tolerance [expr {[info exists ::env(UTILIZATION_TOLERANCE)] ? $::env(UTILIZATION_TOLERANCE) : 1.0}]
    if {![dict exists $targets $level]} {
        error "level $level is none of [dict keys $targets]"
    }
    set target [expr {[info exists ::env(UTILIZATION_TARGET)] ? $::env(UTILIZATION_TARGET) : [dict get $targets $level]}]
    foreach path [list $database $synthesized] {
        if {![file isfile $path]} {
            error "$path is missing"
        }
    }

    proc um {dbu} {
        return [ord::dbu_to_microns $dbu]
    }

    proc area {box} {
        return [expr {[um [$box dx]] * [um [$box dy]]}]
    }

    # Overlap of two boxes in um2
    proc overlap {a b} {
        lassign $a ax0 ay0 ax1 ay1
        lassign $b bx0 by0 bx1 by1
        set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
        return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
    }

    proc box_um {box} {
        return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }

    read_db $database
    set block [ord::get_db_block]
    if {[$block getName] ne $level} {
        error "$database holds [$block getName], not $level"
    }
    puts "$check: $level from $database"

    # Report the outline
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set core_box [box_um $core]
    puts [format "$check: die %.3f x %.3f um, %.1f um2" [um [$die dx]] [um [$die dy]] [area $die]]
    puts [format "$check: core %.3f x %.3f um, %.1f um2" [um [$core dx]] [um [$core dy]] [area $core]]
    if {[llength [[$block getDieAreaPolygon] getPoints]] > 4} {
        error "the die is not a rectangle"
    }

    # Sum the layout's areas
    # Fill and decap are left out, taps are counted.
    set cells 0.0
    set count 0
    set taps 0.0
    set macros 0.0
    set slices {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master getName] eq "flow_slice"} {
            lappend slices [box_um [$inst getBBox]]
        } elseif {[$master isBlock]} {
            set macros [expr {$macros + $size}]
        } elseif {[$master isFiller] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
            continue
        } else {
            set cells [expr {$cells + $size}]
            incr count
            if {[string match TAPCELL* [$master getName]]} {
                set taps [expr {$taps + $size}]
            }
        }
    }

    # Find the placement area
    # At the top it is the strip under the slices less the PLL keep-out. The slices, the channels and
    # the pin band above them, which holds only the MAC port buffers, are left out.
    set place_area [area $core]
    if {$level eq "condor_ftu"} {
        if {[llength $slices] != 4} {
            error "the top holds [llength $slices] slices, not 4"
        }
        set row [lindex $slices 0]
        foreach box $slices {
            lassign $box x0 y0 x1 y1
            lassign $row r0 r1 r2 r3
            set row [list [expr {min($r0, $x0)}] [expr {min($r1, $y0)}] [expr {max($r2, $x1)}] [expr {max($r3, $y1)}]]
        }
        lset row 3 [lindex $core_box 3]
        set row_area [overlap $row $core_box]
        set keepout_area 0.0
        foreach blockage [$block getBlockages] {
            if {[$blockage isSoft]} continue
            set box [box_um [$blockage getBBox]]
            set keepout_area [expr {$keepout_area + [overlap $box $core_box] - [overlap $box $row]}]
        }
        if {$keepout_area <= 0} {
            error "no hard placement blockage inside the core marks the PLL keep-out"
        }
        set place_area [expr {$place_area - $row_area - $keepout_area}]
        puts [format "$check: slices, channels and pin band %.1f um2, keep-out %.1f um2 of the core" $row_area $keepout_area]
    }
    puts [format "$check: placement area %.1f um2" $place_area]

    # Sum the synthesized netlist
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            dict set names [$master getName] [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    set file [open $synthesized]
    set text [read $file]
    close $file
    set synth_cells 0.0
    set synth_macros 0.0
    set synth_count 0
    foreach {line master} [regexp -all -inline -line {^\s*([A-Za-z_]\w*)\s+\S+\s*\($} $text] {
        if {$master in {module flow_slice}} continue
        if {![dict exists $names $master]} {
            error "$synthesized instantiates $master, which no library in the database holds"
        }
        if {[regexp {^(fakeram|fakeregfile)} $master]} {
            set synth_macros [expr {$synth_macros + [dict get $names $master]}]
        } else {
            set synth_cells [expr {$synth_cells + [dict get $names $master]}]
            incr synth_count
        }
    }
    if {!$synth_count} {
        error "no cell instance found in $synthesized"
    }

    # Judge the starting utilization
    set start [expr {100.0 * ($synth_cells + $synth_macros) / $place_area}]
    set placed [expr {100.0 * ($cells + $macros) / $place_area}]
    puts [format "$check: synthesized %d cells, %.1f um2 of cells and %.1f um2 of macros" $synth_count $synth_cells $synth_macros]
    puts [format "$check: layout %d cells, %.1f um2 of cells (%.1f um2 of taps) and %.1f um2 of macros" $count $cells $taps $macros]
    puts [format "$check: starting utilization %.1f%%, target %.0f%% within %.1f points" $start $target $tolerance]
    puts [format "$check: utilization of the layout %.1f%%" $placed]
    if {$level eq "condor_ftu"} {
        set slice_area 0.0
        foreach box $slices {
            lassign $box x0 y0 x1 y1
            set slice_area [expr {$slice_area + ($x1 - $x0) * ($y1 - $y0)}]
        }
        puts [format "$check: utilization with the slices as macros over the whole core, as the sign-off tool counts it, %.1f%%" \
            [expr {100.0 * ($cells + $macros + $slice_area) / [area $core]}]]
    }
    if {abs($start - $target) > $tolerance} {
        puts [format "$check: FAIL %s starting utilization %.1f%% against %.0f%%" $level $start $target]
        exit 1
    }
    puts [format "$check: PASS %s starting utilization %.1f%% against %.0f%%, layout %.1f%%" $level $start $target $placed]
} message]} {
    puts "$check: FAIL $message"
    exit 1
}
exit 0
