# Last repairs on a routed level
# The routed-layout repair (flow/eco_timing.tcl) times on the global router's guides, which passed
# nets that sign-off's extraction then read over the slew limit: 31 pins of three nets that it split
# off SRAM outputs in slice-signoff-6 (621 ps against 320), and 65 pins of long strip nets with weak
# drivers in top-signoff-7 (388 ps). The clock tree also kept a few nets over the 60 ps that sign-off
# allows at the typical corner (the own clock check read 93.2 ps at an SRAM's clock buffer fed over
# 103 um, and 68.2 ps at the top). This stage finds those nets on the repair's extraction, mends them
# there, and routes only the nets that changed.
source flow/common.tcl
source flow/backend.tcl
source flow/clock_tree.tcl
source flow/mend.tcl
load_built_checkpoint 5_3_eco.odb
foreach corner $corners {
    read_spef -corner $corner $out/5_3_eco.spef
}
set block [ord::get_db_block]
set db [ord::get_db]

# Take back the strap shapes that the repair laid on the SRAMs' own straps (flow/grid_cleanup.tcl)
# A late change starts from the final slice, whose grid is clean already.
source flow/grid_cleanup.tcl
if {![info exists ::env(ECO_FROZEN_DB)]} {
    remove_macro_strap_extensions
}

# Keep each net's pins and each cell's place and master, to find what changes
proc net_pins {net} {
    set pins [lmap term [$net getITerms] {list [[$term getInst] getName] [[$term getMTerm] getName]}]
    return [lsort [concat $pins [lmap port [$net getBTerms] {$port getName}]]]
}
remove_fillers
set before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before [$net getName] [net_pins $net]
    }
}
set cells {}
foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
        dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
}
proc changed_nets {} {
    global block cells before
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[is_fill $inst]} continue
        if {[dict exists $cells $name] && [dict get $cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] 1
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        if {![dict exists $before [$net getName]] || [dict get $before [$net getName]] ne [net_pins $net]} {
            dict set changed [$net getName] 1
        }
    }
    return $changed
}

global_route -start_incremental

# Size gates up on the extraction where paths still fail
# The repair before this stage timed the gates on estimates, which read long wires short: the slice's
# SRAM output paths read -128.4 ps after routing, and the late change missed setup by 69.5 ps through
# OR4x1 and OR5x1 gates on 15 to 23 fF (slice-eco-signoff-2). A resized cell is legalized and its nets
# routed again below with the rest.
set eco [info exists ::env(ECO_FROZEN_DB)]
repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_buffer_removal

# Mend clock nets over 58 ps at the typical corner, at which sign-off bounds the clock slew at 60 ps
# The stage reads the typical corner too, because the slow corner's slew is 0.77 of it at the top's
# drive-dominated nets and 0.97 at the slice's long SRAM feed.
set clock_limit 58.0
set clock_corner typical
set clock_nets [mend_clock_nets $clock_limit $clock_corner fix]

# Repair the data nets over the slew target, with every other net and cell held
# The target leaves 30 ps to the 320 ps limit.
# A late change's nets first try a stronger driver, since their estimates read them short too.
set repaired [mend_data_nets $clock_nets 290 220 fix $out/reports/5_4_fix_slew.rpt [expr {$eco ? 270 : ""}]]

# Repair hold where the clock edits moved it
# The repeater on the SRAM's clock feed puts its clock about 30 ps later at the fast corner, and eight
# of its data inputs then missed their 50 ps hold by up to 3.4 ps (slice-fix-1).
if {!$repaired} {
    estimate_parasitics -placement
}
repair_timing -hold -hold_margin 3 -skip_buffer_removal -max_buffer_percent 1

# Take up the wires that sign-off's rule check marked and the router passed
# top-signoff-7 found an M1 piece under the minimum area on this clock net at (127.197, 22.185) um.
set marked [expr {$level eq "condor_ftu" ? {clknet_1_1_0_u_egress0.h0_clock} : {}}]

# Take up the nets of cells whose pins the router found without an access point in earlier runs
# Each such stop costs a first routing pass of 15 minutes at the top (top-fix-1 and top-fix-2).
if {$level eq "condor_ftu"} {
    foreach term [[$block findInst {emu_tdata\[90\]_reg}] getITerms] {
        if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
            lappend marked [[$term getNet] getName]
        }
    }
}

# Legalize only the new and changed cells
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
check_placement
global_connect

# Take up the wires of the changed and marked nets and route them again
set changed [changed_nets]
foreach name $marked {
    dict set changed $name 1
}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "fix: net $name is not in the layout"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "fix: [dict size $changed] nets to route again"
if {[info exists ::env(FIX_DRY_RUN)]} {
    puts "fix: dry run ends before routing"
    exit
}
# Gcells that stay over capacity are left to the detailed router, as in the routing stage: the
# slice's first global route ends with 38 gcells over by one or two tracks under the MAC pins at its
# north-west corner, which detailed routing clears, and an incremental route that ends on them stops
# the stage (GRT-0116, release-5)
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/5_4_fix_congestion.rpt
# The incremental route may end over capacity without writing the report (the slice's repair in
# release-5: GRT-0115 and no report); GRT-0115 in the log is then the record
if {[file exists $out/reports/5_4_fix_congestion.rpt]} {
    set file [open $out/reports/5_4_fix_congestion.rpt]
    set overflow [regexp -all -line {^violation type:} [read $file]]
    close $file
    puts "fix: $overflow gcells over capacity left to the detailed router"
} else {
    puts "fix: no congestion report written; GRT-0115 above marks a route that ended over capacity"
}
for {set attempt 1} {1} {incr attempt} {
    utl::redirectStringBegin
    set failed [catch {detailed_route -output_drc $out/reports/5_4_fix_drc.rpt -drc_report_iter_step 5 \
        -droute_end_iter 64 -verbose 1} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {!$failed} break
    set names [lsort -unique [lmap {- name} [regexp -all -inline {Pin (\S+)/[^/\s]+ does not have access point} $log] {set name}]]
    if {$attempt == 4 || ![llength $names]} {
        error "fix: detailed route failed: $message"
    }
    foreach name $names {
        foreach term [[$block findInst $name] getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "fix: $name had no access point, its nets are taken up and routed again"
    }
}
set markers 0
if {[file exists $out/reports/5_4_fix_drc.rpt]} {
    set file [open $out/reports/5_4_fix_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
puts "5_4_fix: $markers routing markers left"
if {![design_is_routed]} {
    error "flow: nets are left unrouted"
}

# Time the result on a new extraction
write_db $out/5_4_fix.odb
extract_corners $out/5_4_fix.spef
set left [slew_violators 320 $out/reports/5_4_fix_slew.rpt]
puts "5_4_fix: [dict size $left] pins over 320 ps at the slow corner after extraction"
lassign [worst_clock_slew [clock_network_pins] $clock_corner] slew where
puts [format "5_4_fix: worst clock slew %.1f ps at the %s corner at %s" $slew $clock_corner $where]
report_clock_tree 5_4_fix
report_corners 5_4_fix
report_worst_paths 5_4_fix
