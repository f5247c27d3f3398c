# Final stage

source flow/lib/common.tcl
set ::clock_tree_built 1

# Start from the routed database, or from the ECO's result where the level's setup names it
set final_source [expr {[info exists final(source)] ? $final(source) : "5_route"}]
if {$final_source ni {5_route 5_2_eco}} {
  error "6_final: final(source) is '$final_source', not 5_route or 5_2_eco"
}
puts "6_final: written from $final_source.odb"
open_stage $final_source
set_propagated_clock [all_clocks]

# Write the database and the netlists before extraction, which drops the router's patches
global_connect
save_stage 6_final
write_def $output/6_final.def
write_verilog $output/6_final.v
write_verilog -include_pwr_gnd $output/6_final_pg.v
write_sdc $output/6_final.sdc

# Extract once, then scale the capacitance for each timing corner as sign-off does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(platform)/IHP_rcx_patterns.rules
write_spef $output/6_final.spef
# adjust_rc scales the extracted values, not the last adjusted ones.
foreach corner $kit(corners) {
  set scale [dict get $kit(rc_scale) $corner]
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  write_spef $output/6_final_$corner.spef
  read_spef -corner $corner $output/6_final_$corner.spef
}
report_slack 6_final current
report_hold 6_final
report_clock_arrivals 6_final
report_design_area
