# Hold repair on a routed level after its threshold swap, timed on the level's own extraction
# The routed-layout repair mends hold on the global router's guides and then upsizes clock drivers
# over the slew limit, which moves some registers' clock edges. At the top that left scan-shift paths
# from one port buffer's head register straight to the next register's scan input, with no cell
# between them, 14.5 ps short of hold at FF and 15.8 ps at SS (top-eco-4): the gated head branch
# reaches the launching register about 67 ps before the delay chain reaches the capturing one. The
# threshold swap can only slow cells that stand on a path, and such a path has none. This stage puts
# delay buffers in front of each failing endpoint, right beside it, timed on the extraction (a new net
# to an adjacent pin has next to no wire), legalizes only the new cells and routes only their nets.
source flow/common.tcl
source flow/backend.tcl
set from [expr {[info exists ::env(HOLD_FROM)] ? $::env(HOLD_FROM) : "5_5_vt"}]
load_built_checkpoint $from.odb
foreach corner $corners {
    read_spef -corner $corner $out/$from.spef
}
set block [ord::get_db_block]
set db [ord::get_db]
report_corners 5_6_before

# Hold margin in ps at every corner, the delay cell, and bounds on the work
# The margin covers the difference between this stage's timing of the new nets and the extraction
# after routing. An endpoint takes a buffer only while its setup keeps 100 ps.
set margin 5.0
set port_margin 20.0
set slice_margin 15.0
set setup_keep 100.0
set delay_cell BUFx2_ASAP7_75t_R
set max_rounds 6
set max_buffers 200
if {[$db findMaster $delay_cell] eq "NULL"} {
    error "hold: no master $delay_cell"
}

# Keep each cell's place and master and each net's pins, to find what changes
proc net_pins {net} {
    set pins [lmap term [$net getITerms] {list [[$term getInst] getName] [[$term getMTerm] getName]}]
    return [lsort [concat $pins [lmap port [$net getBTerms] {$port getName}]]]
}
proc is_slice_pin {name} {
    set pin [sta::sta_to_db_pin [get_pins $name]]
    return [expr {$pin ne "NULL" && [[[$pin getInst] getMaster] getName] eq "flow_slice"}]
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

# The failing hold endpoints at every corner: each pin's name with its worst slack and the pin
# A path from an input port keeps a wider margin: sign-off read cfg_wdata[2] into
# u_slice_regs.access_data[2]_reg 0.05 ps short of hold at FF, where this stage read +8.5 ps with
# three corners loaded and +15.1 ps with the fast corner alone (slice-signoff-12).
# At the top, a path launched inside a slice keeps a wider margin still: the slice's timing view
# collapses its clock tree and register into one clock-to-output arc, and flat timing read
# u_slice2/fwd_tdata[66]_reg into egress 2's store 2.6 ps short of hold at FF, where the top's sign-off
# read the same path on the view at +5.2 ps (top-final-11).
proc failing_endpoints {margin {port_margin ""} {slice_margin ""}} {
    if {$port_margin eq ""} {
        set port_margin $margin
    }
    if {$slice_margin eq ""} {
        set slice_margin $margin
    }
    set worst {}
    foreach corner $::corners {
        foreach path [find_timing_paths -path_delay min -corner $corner -sort_by_slack -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max [expr {max($margin, $port_margin, $slice_margin)}]] {
            set pin [get_property $path endpoint]
            set name [get_full_name $pin]
            set slack [get_property $path slack]
            set start [get_full_name [get_property $path startpoint]]
            set from_port [llength [get_ports -quiet $start]]
            set from_slice [expr {!$from_port && [is_slice_pin $start]}]
            if {$slack >= ($from_port ? $port_margin : ($from_slice ? $slice_margin : $margin))} continue
            if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
                dict set worst $name [list $slack $pin]
            }
        }
    }
    return $worst
}

global_route -start_incremental

# Remove buffers left without a load, whose input wire would end in a stub
# The top's tree left clkbuf_2_3__f_u_egress0.h0_clock without a load (flow/cts_top.tcl now removes
# such buffers). Removed only in the finish stage, after routing, it left its feed's wire ending in a via
# stack on an M1 piece under the minimum area at (127.197, 30.015) um (top-signoff-7, -10 and -11). Here
# the feed net's pins change, so that the feed is routed again below.
source flow/tidy.tcl
set removed [remove_dangling_drivers]

# Hang port registers whose clock strays from the ports' mean on a neighbour's leaf
# Sign-off bounds the clock skew over the registers at the ports to 50 ps. The slice's tree put
# fwd_tdata[66]_reg on a leaf behind a long run of repair buffers, 87 ps after the ports' mean at SS
# (slice-signoff-11). Such a register moves to the leaf net of the nearest port register that is
# close to the mean; its data paths keep hundreds of ps of setup, and the hold repair below times
# them after the move.
source flow/clock_tree.tcl
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc port_registers {} {
    set block [ord::get_db_block]
    set registers {}
    foreach port [$block getBTerms] {
        if {[regexp {^(clk|hclk|rst_n|hrst_n|scan_|test_)} [$port getName]]} continue
        set net [$port getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set work [list $net]
        for {set depth 0} {$depth < 12 && [llength $work]} {incr depth} {
            set next {}
            foreach net $work {
                foreach term [$net getITerms] {
                    set inst [$term getInst]
                    set output [expr {[$port getIoType] eq "OUTPUT"}]
                    if {$output != [$term isOutputSignal]} continue
                    if {[[$inst getMaster] isSequential]} {
                        if {$output || [[$term getMTerm] getName] eq "D"} {
                            dict set registers [$inst getName] $inst
                        }
                    } elseif {[is_repeater $inst]} {
                        foreach other [$inst getITerms] {
                            if {[$other isOutputSignal] != $output && [$other getNet] ne "NULL"} {
                                lappend next [$other getNet]
                            }
                        }
                    }
                }
            }
            set work $next
        }
    }
    return [dict values $registers]
}
# The gate or port that a clock net comes from, through buffers: a register may change leaves only
# below the same clock gate
proc clock_source {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return port
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
}
# Registers of the clk domain only: the top's bus registers run on hclk
proc port_clock_spread {registers} {
    set times {}
    foreach inst $registers {
        if {[catch {slow_arrival "[$inst getName]/CLK"} arrival]} continue
        dict set times [$inst getName] $arrival
    }
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list $times $mean]
}
set port_limit 35.0
set port_band 15.0
set port_reach [ord::microns_to_dbu 50]
set registers [port_registers]
set moved 0
if {[llength $registers]} {
    lassign [port_clock_spread $registers] times mean
    set worst 0.0
    set outliers {}
    set anchors {}
    set registers [lmap inst $registers {expr {[dict exists $times [$inst getName]] ? $inst : [continue]}}]
    foreach inst $registers {
        set offset [expr {[dict get $times [$inst getName]] - $mean}]
        set worst [expr {max($worst, abs($offset))}]
        if {abs($offset) > $port_limit} {
            lappend outliers $inst
        } elseif {abs($offset) <= $port_band} {
            lappend anchors $inst
        }
    }
    puts [format "hold: %d port registers on clk, mean clock arrival %.1f ps at SS, worst %.1f ps off it, %d over %.0f ps" \
        [llength $registers] $mean $worst [llength $outliers] $port_limit]
    foreach inst $outliers {
        lassign [$inst getLocation] x y
        set best ""
        set best_distance 0
        set source [clock_source [[$inst findITerm CLK] getNet]]
        foreach anchor $anchors {
            if {[clock_source [[$anchor findITerm CLK] getNet]] ne $source} continue
            lassign [$anchor getLocation] ax ay
            set distance [expr {abs($ax - $x) + abs($ay - $y)}]
            if {$distance <= $port_reach && ($best eq "" || $distance < $best_distance)} {
                set best $anchor
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            puts "hold: no port register near the mean within 50 um under the same clock source as [$inst getName]; it stays"
            continue
        }
        set clock [$inst findITerm CLK]
        set old_net [[$clock getNet] getName]
        set to [[$best findITerm CLK] getNet]
        $clock disconnect
        $clock connect $to
        incr moved
        puts [format "hold: %s moves from %s (%.1f ps) to %s beside %s (%.1f ps), %.1f um away" [$inst getName] $old_net \
            [dict get $times [$inst getName]] [$to getName] [$best getName] [dict get $times [$best getName]] \
            [ord::dbu_to_microns $best_distance]]
    }
    if {$moved} {
        lassign [port_clock_spread $registers] times mean
        set worst 0.0
        foreach value [dict values $times] {
            set worst [expr {max($worst, abs($value - $mean))}]
        }
        puts [format "hold: after %d moves, worst port register %.1f ps off the mean %.1f ps at SS" $moved $worst $mean]
    }
}

# Give the top's drivers of slice inputs the drive that the slice's budgets assume
# The slice is timed with a BUFx4 at each input (constraints/flow_slice.sdc). The top's port buffers
# are BUFx2: mac0_tvalid's drove 6.2 fF of wire to the slice's pin with a 53 ps slew at SS, which made
# the slice's own input buffer 51 ps slow, and flat timing read the path into
# u_slice0/u_hdr_capture.frame_beats[7]_reg 8.7 ps short where the top read +34.9 ps on the view
# (top-final-11): the view's setup arcs are scalars, blind to the input slew, and its arc for
# mac_tvalid is 58.6 ps below what the slice's own timing of the same path gives. Each driver of a
# slice input pin that keeps under 60 ps of setup at the top, about that error, and is weaker than
# BUFx4 becomes an LVT BUFx4f; only these cells are legalized and their nets routed again. At 100 ps
# (top-hold-4) the MAC tlast drivers, 71 to 76 ps, were taken too: flat setup then passed (+8.0 ps)
# but flat hold missed by up to 3.6 ps on the tlast paths at FF, which the top read at +7.2 ps and
# left alone for their setup under 100 ps.
set resized {}
if {$level eq "condor_ftu"} {
    set drive_slack 60.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "flow_slice"} continue
        foreach term [$inst getITerms] {
            if {![$term isInputSignal]} continue
            set net [$term getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set driver [net_driver $net]
            if {$driver eq "" || ![regexp {^BUFx(2|3)_ASAP7_75t_} [[$driver getMaster] getName]]} continue
            if {[$driver getName] in $resized} continue
            set slack [get_property [get_pins [$inst getName]/[[$term getMTerm] getName]] slack_max]
            if {$slack eq "INF" || $slack >= $drive_slack} continue
            set master [$db findMaster BUFx4f_ASAP7_75t_L]
            if {$master eq "NULL"} {
                error "hold: no master BUFx4f_ASAP7_75t_L"
            }
            puts [format "hold: %s (%s) drives %s/%s with %.1f ps of setup, becomes %s" [$driver getName] \
                [[$driver getMaster] getName] [$inst getName] [[$term getMTerm] getName] $slack [$master getName]]
            $driver swapMaster $master
            lappend resized [$driver getName]
        }
    }
    puts "hold: [llength $resized] drivers of slice inputs resized to BUFx4f"
}

set added 0
set skipped {}
set targets {}
for {set round 1} {$round <= $max_rounds} {incr round} {
    set failing [failing_endpoints $margin $port_margin $slice_margin]
    if {![dict size $failing]} break
    set inserted 0
    dict for {name entry} $failing {
        lassign $entry slack pin
        if {[dict exists $skipped $name]} continue
        set setup [get_property $pin slack_max]
        if {$setup ne "INF" && $setup < $setup_keep} {
            puts [format "hold: %s keeps its hold slack of %.1f ps, its setup slack is %.1f ps" $name $slack $setup]
            dict set skipped $name 1
            continue
        }
        if {$added >= $max_buffers} {
            error "hold: more than $max_buffers delay buffers needed"
        }
        # Place the buffer at the pin: an endpoint on a slice's pin belongs to the whole slice, whose
        # origin lies tens of um away (top-hold-2 put 81 buffers there, and setup read -1439.6 ps)
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
        if {!$ok} {
            error "hold: no place for the pin $name"
        }
        set buffer hold_eco_$added
        insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name $buffer -net_name ${buffer}_net
        # The buffer is the new driver of the endpoint's net; insert_buffer may add to its name
        set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
        if {$driver eq ""} {
            error "hold: no delay buffer drives $name"
        }
        lappend targets [list [$driver getName] $x $y $name]
        incr added
        incr inserted
    }
    puts [format "hold: round %d, %d endpoints under %.1f ps (%.1f ps from a port), %d delay buffers added" $round [dict size $failing] $margin $port_margin $inserted]
    if {!$inserted} break
}
set left [failing_endpoints 0.0]
puts [format "hold: %d delay buffers added, %d endpoints left with negative hold slack before routing" $added [dict size $left]]

if {[info exists ::env(HOLD_DRY_RUN)]} {
    puts "hold: dry run ends before legalization"
    exit
}

# Mend the top's nets that the threshold swap left over the slew limit
# The swap mends a data net over the limit by giving its driver the SLVT flavour, which a slice's output
# cannot take: the clean-checkout top's swap left cfg_rdata[126], from u_slice3's pin over 94 um to
# _34046_/A, at 323.6 ps at SS on the extraction, and sign-off read the same 323.6 ps against its
# 320 ps (release-2). Nets over 300 ps at the slow corner on this stage's extraction take repeaters from
# the fenced repair of flow/mend.tcl, on estimated wires to 220 ps and at most 60 um apart, and are
# legalized and routed again with the delay buffers. The repair reads estimated wires from here on.
if {$level eq "condor_ftu"} {
    source flow/mend.tcl
    set before_mend [llength [$block getInsts]]
    set mended [mend_data_nets {} 300 220 hold $out/reports/5_6_slew.rpt]
    puts "hold: $mended nets over 300 ps of slew, [expr {[llength [$block getInsts]] - $before_mend}] repeaters added"
}

# With nothing to mend the layout and its extraction pass on as they are
if {!$added && !$moved && !$removed && ![llength $resized] && $level ne "condor_ftu"} {
    write_db $out/5_6_hold.odb
    file copy -force $out/$from.spef $out/5_6_hold.spef
    puts "5_6_hold: no register moved and no delay buffer needed, $from passed on unchanged"
    report_corners 5_6_hold
    report_worst_paths 5_6_hold
    exit
}

# Legalize only the new cells
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells [$inst getName]] && [$inst getName] ni $resized} {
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

# Each delay buffer must stand beside its endpoint
# A pin on a macro lies inside the macro and its halo, so its buffer may stand up to 15 um away: the
# legalizer put the buffer of u_egress2.g_lane[1].u_store.u_macro/wdata_in[2] 12.9 um from the pin,
# in the first free site of the rows beside the store's west edge.
set strays 0
foreach entry $targets {
    lassign $entry buffer_name tx ty endpoint
    lassign [[$block findInst $buffer_name] getLocation] bx by
    set distance [ord::dbu_to_microns [expr {abs($bx - $tx) + abs($by - $ty)}]]
    set limit [expr {[[[[sta::sta_to_db_pin [get_pins $endpoint]] getInst] getMaster] isBlock] ? 15.0 : 10.0}]
    if {$distance > $limit} {
        puts [format "hold: %s stands %.1f um from its endpoint %s at (%.3f, %.3f) um, over %.0f um" $buffer_name \
            $distance $endpoint [ord::dbu_to_microns $tx] [ord::dbu_to_microns $ty] $limit]
        incr strays
    }
}
if {$strays} {
    error "hold: $strays delay buffers stand too far from their endpoints"
}

# Take up the wires of the nets whose pins changed or whose cells were resized, and route them again
set changed {}
foreach name $resized {
    foreach term [[$block findInst $name] getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set changed [$net getName] 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {![dict exists $before [$net getName]] || [dict get $before [$net getName]] ne [net_pins $net]} {
        dict set changed [$net getName] 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# Take up the nets of cells whose pins the router found without an access point in earlier runs
# The clean-checkout top's hold stage stopped in its first routing pass on
# u_egress2.h0_data[80]_reg/SE (DRT-1231, release-1), a register that the stage does not touch; the
# second pass in the same session, with that register's nets taken up, left 30 shorts that 64 passes
# did not clear, beside new delay buffers at the AHB inputs and on two M6 wires along the south edge.
# Taken up before the first pass, the nets route in it.
set no_access [expr {$level eq "condor_ftu" ? [list {u_egress2.h0_data\[80\]_reg}] : {}}]
foreach name $no_access {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set changed [$net getName] 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "hold: [dict size $changed] nets to route again"
# Gcells that stay over capacity are left to the detailed router, as in the routing stage: the
# slice's first global route ends with 38 gcells over by one or two tracks under the MAC pins at its
# north-west corner, which detailed routing clears, and an incremental route that ends on them stops
# the stage (GRT-0116, release-5)
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/5_6_hold_congestion.rpt
# The incremental route may end over capacity without writing the report (the slice's repair in
# release-5: GRT-0115 and no report); GRT-0115 in the log is then the record
if {[file exists $out/reports/5_6_hold_congestion.rpt]} {
    set file [open $out/reports/5_6_hold_congestion.rpt]
    set overflow [regexp -all -line {^violation type:} [read $file]]
    close $file
    puts "hold: $overflow gcells over capacity left to the detailed router"
} else {
    puts "hold: no congestion report written; GRT-0115 above marks a route that ended over capacity"
}
for {set attempt 1} {1} {incr attempt} {
    utl::redirectStringBegin
    set failed [catch {detailed_route -output_drc $out/reports/5_6_hold_drc.rpt -drc_report_iter_step 5 \
        -droute_end_iter 64 -verbose 1} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {!$failed} break
    set names [lsort -unique [lmap {- name} [regexp -all -inline {Pin (\S+)/[^/\s]+ does not have access point} $log] {set name}]]
    if {$attempt == 4 || ![llength $names]} {
        error "hold: detailed route failed: $message"
    }
    foreach name $names {
        foreach term [[$block findInst $name] getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "hold: $name had no access point, its nets are taken up and routed again"
    }
}
proc marker_nets {report} {
    if {![file exists $report]} {
        return {}
    }
    set file [open $report]
    set text [read $file]
    close $file
    set nets {}
    foreach {- srcs} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        foreach {- name} [regexp -all -inline {net:(\S+)} $srcs] {
            dict set nets $name 1
        }
    }
    return [list [regexp -all -line {^\s*violation type:} $text] [dict keys $nets]]
}

# Should markers stay, the wires of their nets are taken up and routed again, twice at most
lassign [marker_nets $out/reports/5_6_hold_drc.rpt] markers nets
if {$markers eq ""} {
    set markers 0
}
for {set round 1} {$markers && $round <= 2} {incr round} {
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "hold: $markers routing markers, the wires of [llength $nets] nets in them are taken up and routed again"
    detailed_route -output_drc $out/reports/5_6_hold_drc.rpt -drc_report_iter_step 5 -droute_end_iter 64 -verbose 1
    lassign [marker_nets $out/reports/5_6_hold_drc.rpt] markers nets
}
puts "5_6_hold: $markers routing markers left"
if {![design_is_routed]} {
    error "flow: nets are left unrouted"
}

# Time the result on a new extraction
write_db $out/5_6_hold.odb
extract_corners $out/5_6_hold.spef
set left [failing_endpoints 0.0]
puts "5_6_hold: [dict size $left] endpoints with negative hold slack after extraction"
if {$level eq "condor_ftu"} {
    puts "5_6_hold: [dict size [slew_violators 320 $out/reports/5_6_hold_slew.rpt]] pins over 320 ps of slew at the slow corner after extraction"
}
report_clock_tree 5_6_hold
report_corners 5_6_hold
report_worst_paths 5_6_hold
