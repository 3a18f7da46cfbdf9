# Timing repair on the routed layout
source flow/common.tcl
source flow/backend.tcl
# The slice opens its routed layout with the clock tree's touch-ups (flow/eco_clock.tcl)
load_built_checkpoint [expr {$level eq "flow_slice" ? "5_2_clock.odb" : "5_2_route.odb"}]
set block [ord::get_db_block]

# Time the layout on the global router's guides, which the routing stage followed
# The routed layout's extraction cannot be mixed with estimates for the nets that the repair adds
# (EST-0104), and with the extraction alone the repair timed its new nets without wire (EST-0027): in
# slice-eco-6 it split an SRAM output's loads onto two BUFx2 that then drove 48 and 51 fF at a slew
# of 400 ps, and setup read -192.1 ps after routing. On the guides, setup read -96.5 ps on the slice
# against -91.2 ps extracted.
global_route -start_incremental
estimate_parasitics -global_routing

# Keep each cell's place and master, to find what the repair changes
set cells {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair slew and capacitance, then setup, then hold, with the global router following each change
# The routed wires are taken up and laid again below. The slew margin is 20 ps: in slice-signoff-3 a
# pin repaired with 10 ps on the routing stage's extraction read 322.6 ps against 320 after fill, in
# the final extraction and in sign-off's alike.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 5 -skip_buffer_removal -repair_tns 100
repair_timing -hold -hold_margin 10 -skip_buffer_removal

# Legalize only new and resized cells
# Held in place, the unchanged cells keep the places that the routing stage timed.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
        && [lindex [dict get $cells $name] 1] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
global_connect

# Route the changed nets again on the global router's guides, then take up every signal wire
# Routing only the changed nets left 605 markers that 60 passes of the router did not clear
# (slice-eco-5), since the unchanged wires around them stay where they are. With every wire taken
# up, the detailed router lays the whole level again on the same guides, as the routing stage does.
# Gcells that stay over capacity are left to the detailed router, as in the routing stage: the
# slice's first global route ends with 38 gcells over by one or two tracks under the MAC pins at its
# north-west corner, which detailed routing clears, and an incremental route that ends on them stops
# the stage (GRT-0116, release-5).
proc end_incremental_route {report} {
    global_route -end_incremental -allow_congestion -congestion_report_file $report
    # The incremental route may end over capacity without writing the report (the slice's repair in
    # release-5: GRT-0115 and no report); GRT-0115 in the log is then the record
    if {[file exists $report]} {
        set file [open $report]
        set overflow [regexp -all -line {^violation type:} [read $file]]
        close $file
        puts "eco: $overflow gcells over capacity left to the detailed router"
    } else {
        puts "eco: no congestion report written; GRT-0115 above marks a route that ended over capacity"
    }
}
end_incremental_route $out/reports/5_3_eco_congestion.rpt

# Mend the top's nets that its routed extraction reads over the slew limits
# The guides read the long strip nets at about 60% of their extracted wire, so the repair on them
# passed 65 pins at up to 388 ps (top-signoff-7), and a mending stage after this one left 172 router
# markers (top-fix-3). Here the nets that the repair left as they were are timed on the routing stage's
# extraction and mended before the whole level is routed again. The clock limit is 58 ps at the
# typical corner, where sign-off allows 60 ps, and the data threshold 290 ps at the slow corner.
if {$level eq "condor_ftu"} {
    source flow/clock_tree.tcl
    source flow/mend.tcl
    foreach corner $corners {
        read_spef -corner $corner $out/5_2_route.spef
    }
    set repaired {}
    foreach inst [$block getInsts] {
        dict set repaired [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    set clock_nets [mend_clock_nets 58.0 typical eco]
    mend_data_nets $clock_nets 290 220 eco $out/reports/5_3_eco_slew.rpt
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $repaired [$inst getName]]
            && [dict get $repaired [$inst getName]] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    end_incremental_route $out/reports/5_3_eco_mend_congestion.rpt
}
set taken 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr taken
    }
}
puts "eco: $taken signal wires taken up, to be routed again on their guides"

# Run the M5 straps on through the margins beside the SRAMs (flow/grid_eco.tcl)
source flow/grid_eco.tcl
extend_straps_to_macros

# Route every signal net on its guide
# The top's route ends after 20 passes: with the strip's overflow gone, its markers still fell at the
# routing stage's fifth pass (57, 14 and 9 in top-route-6). Should the router stop on a pin without an access point (DRT-1231), the wires of that instance's
# nets are taken up and the route runs again.
for {set attempt 1} {1} {incr attempt} {
    utl::redirectStringBegin
    set failed [catch {detailed_route -output_drc $out/reports/5_3_eco_drc.rpt -drc_report_iter_step 5 \
        -droute_end_iter [expr {$level eq "flow_slice" ? 64 : 20}] -verbose 1} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {!$failed} break
    if {$attempt == 3 || ![regexp {Pin (\S+)/[^/\s]+ does not have access point} $log -> name]} {
        error "eco: detailed route failed: $message"
    }
    set inst [$block findInst $name]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: $name had no access point, its nets are taken up and routed again"
}
set markers 0
if {[file exists $out/reports/5_3_eco_drc.rpt]} {
    set file [open $out/reports/5_3_eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
puts "5_3_eco: $markers routing markers left"
if {![design_is_routed]} {
    error "flow: nets are left unrouted"
}

# Time the repaired layout on extracted parasitics
write_db $out/5_3_eco.odb
extract_corners $out/5_3_eco.spef
report_clock_tree 5_3_eco
report_corners 5_3_eco
report_worst_paths 5_3_eco
