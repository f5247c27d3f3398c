# Global routing congestion probe

source flow/lib/common.tcl
open_stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
set_routing

# Route globally and keep going past overflow, so that the report shows where it is
global_route -congestion_report_file $output/reports/congestion.rpt -allow_congestion -verbose

# Draw the congestion map over the placed cells
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -width 1000 $output/reports/congestion.png
puts "congestion: wrote $output/reports/congestion.rpt and $output/reports/congestion.png"
