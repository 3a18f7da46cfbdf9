# Threshold swap on a routed, repaired level (flow/vt_swap.tcl); the top times its slices on their final views
# Clock buffers whose sinks see a slow slew take SLVT. Cells on the paths that still fail setup on the extracted layout take the SLVT flavour of their own
# cell, and cells on failing hold paths then take a slower flavour where setup keeps 20 ps. No cell
# moves and no wire changes, so the repaired layout's extraction times the result. The stage runs with
# SLVT among the flavours, as do the finish and view stages after it; the project's SLVT share
# check (checks/slvt_share.py) holds the share to 28% of the level's cells.
source flow/common.tcl
source flow/backend.tcl
# The top starts from its routed-layout repair, since its fix stage has not routed clean (top-fix-3),
# and then takes back the repair's shapes on the stores' own straps here
set from [expr {[info exists ::env(VT_FROM)] ? $::env(VT_FROM) : "5_4_fix"}]
load_built_checkpoint $from.odb
foreach corner $corners {
    read_spef -corner $corner $out/$from.spef
}
if {$from eq "5_3_eco"} {
    source flow/grid_cleanup.tcl
    remove_macro_strap_extensions
}
source flow/clock_tree.tcl
source flow/vt_swap.tcl
report_corners 5_5_before
# Sign-off bounds the clock slew at 60 ps at the typical corner, which read 0.94 of the slow corner's
# at the pin that broke it (64.1 ps at TT in slice-signoff-5)
puts "vt: [swap_slow_clock_buffers 60] clock buffers to SLVT"
swap_slew_drivers
# The slice keeps 10 ps and the top 12 ps of setup margin for flat timing, which read the slice's
# boundary paths 6.1 ps worse than either level alone (top-final-6 with slice-final-5), and again
# 6.1 ps worse on the clean-checkout top, whose 5 ps margin left u_slice0/fwd_tvalid_reg into
# u_egress0.head_pending_reg at -1.0 ps flat against +5.1 ps at the top (release-3). A late change
# sets its own margin (VT_MARGIN_PS), since every cell that it swaps counts against its 1% of changes.
set margin [expr {[info exists ::env(VT_MARGIN_PS)] ? $::env(VT_MARGIN_PS) : ($level eq "flow_slice" ? 10.0 : 12.0)}]
set swapped [swap_failing_paths 6 $margin]
puts "vt: [dict size $swapped] cells to SLVT"
puts "vt: [mend_hold_paths $swapped 6 20] cells to a slower flavour for hold"
speed_macro_clocks
set slvt 0
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAP|FILL|DECAP)} [$master getName]]} continue
    incr total
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "vt: %d SLVT cells of %d (%.1f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]
write_db $out/5_5_vt.odb
file copy -force $out/$from.spef $out/5_5_vt.spef
report_clock_tree 5_5_vt
report_corners 5_5_vt
report_worst_paths 5_5_vt
