# Detailed routing
source flow/common.tcl
source flow/backend.tcl
load_built_checkpoint 5_1_grt.odb
if {![grt::have_routes]} {
    error "flow: 5_1_grt.odb holds no global routes"
}

# Route on the global guides, within the layers set for the level
# The top's global route leaves overflow in the strip, so its search ends sooner.
detailed_route -output_drc $out/reports/5_2_route_drc.rpt -drc_report_iter_step 5 \
    -droute_end_iter [expr {$level eq "flow_slice" ? 64 : 40}] -verbose 1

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
