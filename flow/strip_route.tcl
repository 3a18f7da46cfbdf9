# Global route of the top's floorplan
source flow/common.tcl
load_checkpoint 2_3_pdn.odb
read_constraints

# Place the top's cells quickly, as the placement stage will spread them
global_placement -routability_driven -density 0.60
detailed_placement

# Route globally with the top's layer adjustments
source flow/top_layers.tcl
utl::redirectStringBegin
set failed [catch {global_route -congestion_iterations 20 -congestion_report_file $out/reports/strip_congestion.rpt -verbose} message]
set log [utl::redirectStringEnd]
puts -nonewline $log

# Record the usage and the congestion map
set report [open $out/reports/strip_route.rpt w]
puts $report "Global route of the condor_ftu floorplan after a quick placement, M2-M7, adjustments of flow/top_layers.tcl"
set table [string first "Final congestion report" $log]
puts $report [string range $log $table end]
close $report
gui::set_heatmap Routing rebuild
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
set strip_top [um [[[lindex [instances_of flow_slice] 0] getBBox] yMin]]
save_image -resolution 0.1 -area [list 0 0 [lindex [die_area] 2] [expr {$strip_top + 4}]] $out/reports/strip_congestion.png

# Stop on any overflow
if {$failed} {
    file rename -force $out/reports/strip_route.rpt $out/reports/strip_route.failed.rpt
    error "strip: global route failed: $message"
}
puts "strip: global route of the floorplan finished without overflow"
