# Detailed routing
source flow/common.tcl
source flow/backend.tcl
load_built_checkpoint 5_1_grt.odb
if {![grt::have_routes]} {
    error "flow: 5_1_grt.odb holds no global routes"
}

# Put every port pin on a track of its layer
# The router found no path to the top's clk pin, which the floorplan had placed 12 nm off the M5 tracks.
set block [ord::get_db_block]
set moved 0
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pin [$port getBPins] {
        set boxes {}
        foreach box [$pin getBoxes] {
            lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set shifted {}
        set changed 0
        foreach entry $boxes {
            lassign $entry layer x1 y1 x2 y2
            set grid [$block findTrackGrid $layer]
            if {[$layer getDirection] eq "VERTICAL"} {
                lassign [$grid getGridPatternX 0] origin count step
                set offset [expr {(($x1 + $x2) / 2 - $origin) % $step}]
                set dx [expr {$offset <= $step / 2 ? -$offset : $step - $offset}]
                set dy 0
            } else {
                lassign [$grid getGridPatternY 0] origin count step
                set offset [expr {(($y1 + $y2) / 2 - $origin) % $step}]
                set dy [expr {$offset <= $step / 2 ? -$offset : $step - $offset}]
                set dx 0
            }
            if {$dx != 0 || $dy != 0} {
                set changed 1
            }
            lappend shifted [list $layer [expr {$x1 + $dx}] [expr {$y1 + $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]]
        }
        if {!$changed} continue
        set status [$pin getPlacementStatus]
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create $port]
        foreach entry $shifted {
            odb::dbBox_create $pin {*}$entry
        }
        $pin setPlacementStatus $status
        puts "flow: port [$port getName] moved onto its tracks"
        incr moved
    }
}

# Route on the global guides, within the layers set for the level
# The top's global route leaves overflow in the strip, so its search ends after five passes, where
# the markers had stopped falling (runs/condor_ftu_route.rst).
detailed_route -output_drc $out/reports/5_2_route_drc.rpt -drc_report_iter_step 5 \
    -droute_end_iter [expr {$level eq "flow_slice" ? 64 : 5}] -verbose 1

# Count the router's remaining markers
set markers 0
if {[file exists $out/reports/5_2_route_drc.rpt]} {
    set file [open $out/reports/5_2_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
puts "5_2_route: $markers routing markers left"

# Check antennas and opens
check_antennas -report_file $out/reports/5_2_antennas.rpt
if {![design_is_routed]} {
    error "flow: nets are left unrouted"
}

# Time the routed design on extracted parasitics
write_db $out/5_2_route.odb
extract_corners $out/5_2_route.spef
report_clock_tree 5_2_route
report_corners 5_2_route
report_worst_paths 5_2_route
