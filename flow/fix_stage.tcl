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
proc is_fill {inst} {
    return [regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]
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

# Pins over a slew at the slow corner, from the timer's own report
proc slew_violators {limit} {
    set_max_transition $limit [current_design]
    set report $::out/reports/5_4_fix_slew.rpt
    report_check_types -max_slew -violators -scenes slow -max_count 100000 > $report
    set_max_transition 1000 [current_design]
    set pins {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^(\S+/\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin slew]} {
            dict set pins $pin $slew
        }
    }
    close $file
    return $pins
}

# Net of a pin as the timer names it
proc pin_net {name} {
    set index [string last / $name]
    set inst_name [string map {\\ {}} [string range $name 0 [expr {$index - 1}]]]
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "fix: no instance for $name"
    }
    return [[$inst findITerm [string range $name [expr {$index + 1}] end]] getNet]
}

global_route -start_incremental

# Mend clock nets over 58 ps at the typical corner, at which sign-off bounds the clock slew at 60 ps
# The stage reads the typical corner too, because the slow corner's slew is 0.77 of it at the top's
# drive-dominated nets and 0.97 at the slice's long SRAM feed. The driver steps up its own ladder while the extraction shows the slew over the limit. Where the top
# of the ladder is not enough, the wire dominates: the driver keeps its size and a repeater takes the
# far half of the loads, at their centre, or at the wire's middle for a single load (the SRAM's clock
# buffer fed over 103 um). Moving that buffer halfway instead left its SRAM clock pin at 145 ps.
set clock_limit 58.0
set clock_corner typical
set ladders {
    {BUFx4_ASAP7_75t BUFx8_ASAP7_75t BUFx12f_ASAP7_75t BUFx16f_ASAP7_75t BUFx24_ASAP7_75t}
    {ICGx1_ASAP7_75t ICGx2_ASAP7_75t ICGx3_ASAP7_75t ICGx4_ASAP7_75t ICGx5_ASAP7_75t}
}
proc next_size {master} {
    regexp {^(.*)_([A-Z]+)$} $master -> base flavour
    foreach ladder $::ladders {
        set step [lsearch -exact $ladder $base]
        if {$step >= 0 && $step < [llength $ladder] - 1} {
            return [lindex $ladder [expr {$step + 1}]]_$flavour
        }
    }
    return ""
}
set clock_nets {}
foreach pin [clock_network_pins] {
    set net [pin_net [get_full_name $pin]]
    if {$net ne "NULL"} {
        dict set clock_nets [$net getName] $net
    }
}
set upsized 0
set repeaters 0
dict for {name net} $clock_nets {
    set driver [net_driver $net]
    if {$driver eq ""} continue
    set terms [input_terms $net]
    set loads [lmap term $terms {get_pins [input_pin $term]}]
    lassign [worst_clock_slew $loads $clock_corner] slew where
    if {$slew <= $clock_limit} continue
    set from [[$driver getMaster] getName]
    while {$slew > $clock_limit} {
        set larger [next_size [[$driver getMaster] getName]]
        if {$larger eq ""} break
        $driver swapMaster [$db findMaster $larger]
        lassign [worst_clock_slew $loads $clock_corner] slew where
    }
    if {$slew <= $clock_limit} {
        incr upsized
        puts [format "fix: clock net %s: %s -> %s, slew %.1f ps at %s" $name $from [[$driver getMaster] getName] $slew $where]
        continue
    }
    $driver swapMaster [$db findMaster $from]
    lassign [$driver getLocation] x0 y0

    set far [lsort -integer -index 0 [lmap term $terms {
        lassign [[$term getInst] getLocation] x y
        list [expr {abs($x - $x0) + abs($y - $y0)}] $term $x $y
    }]]
    if {[llength $far] > 2} {
        set far [lrange $far [expr {[llength $far] / 2}] end]
        set x1 [expr {round([tcl::mathop::+ {*}[lmap item $far {lindex $item 2}]] / double([llength $far]))}]
        set y1 [expr {round([tcl::mathop::+ {*}[lmap item $far {lindex $item 3}]] / double([llength $far]))}]
    } else {
        lassign [lindex $far 0] -> -> x y
        set x1 [expr {($x0 + $x) / 2}]
        set y1 [expr {($y0 + $y) / 2}]
    }
    # insert_buffer appends a number to the names that it is given
    set repeater [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_[dict get $lef_tag [lindex $vt_list 0]] \
        -load_pins [lmap item $far {get_pins [input_pin [lindex $item 1]]}] -location [list [um $x1] [um $y1]] \
        -buffer_name fix_clock_repeater_ -net_name fix_clock_net_]]
    [[$repeater findITerm Y] getNet] setSigType CLOCK
    puts [format "fix: clock net %s (%s, %.1f ps at %s): %d of %d loads moved to %s" \
        $name $from $slew $where [llength $far] [llength $terms] [$repeater getName]]
    incr repeaters
}
puts "fix: $upsized clock drivers upsized, $repeaters clock repeaters added"

# Repair the data nets over the slew target, with every other net and cell held
# The target leaves 30 ps to the 320 ps limit, and the repair works on placement estimates with a
# tighter limit and a wire length bound, since the estimates passed these nets before.
set violators [slew_violators 290]
set scope {}
dict for {pin slew} $violators {
    set net [pin_net $pin]
    if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} continue
    dict set scope [$net getName] 1
}
puts "fix: [dict size $violators] pins over 290 ps at the slow corner on [dict size $scope] data nets"
set fenced {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $scope [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend fenced $net
    }
}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [is_fill $inst]} continue
    set near 0
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && [dict exists $scope [[$term getNet] getName]]} {
            set near 1
            break
        }
    }
    if {!$near} {
        $inst setDoNotTouch 1
        lappend fenced $inst
    }
}
if {[dict size $scope]} {
    estimate_parasitics -placement
    set_max_transition 220 [current_design]
    repair_design -max_wire_length 60 -slew_margin 0 -cap_margin 10
    set_max_transition 1000 [current_design]
}
foreach object $fenced {
    $object setDoNotTouch 0
}

# Repair hold where the clock edits moved it
# The repeater on the SRAM's clock feed puts its clock about 30 ps later at the fast corner, and eight
# of its data inputs then missed their 50 ps hold by up to 3.4 ps (slice-fix-1).
if {![dict size $scope]} {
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
global_route -end_incremental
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
set left [slew_violators 320]
puts "5_4_fix: [dict size $left] pins over 320 ps at the slow corner after extraction"
lassign [worst_clock_slew [clock_network_pins] $clock_corner] slew where
puts [format "5_4_fix: worst clock slew %.1f ps at the %s corner at %s" $slew $clock_corner $where]
report_clock_tree 5_4_fix
report_corners 5_4_fix
report_worst_paths 5_4_fix
