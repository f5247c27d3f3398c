# Parasitics of the routed database for the timing ECO
#
# The ECO stage must not extract in its own session (flow/lib/eco.tcl), and it cannot read
# the final stage's parasitics when the final stage is written from the ECO's result. This
# stage extracts 5_route.odb as the final stage does and saves no database.

source flow/lib/common.tcl
set ::clock_tree_built 1
open_stage 5_route
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(platform)/IHP_rcx_patterns.rules
# adjust_rc scales the extracted values, not the last adjusted ones.
foreach corner $kit(corners) {
  set scale [dict get $kit(rc_scale) $corner]
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  write_spef $output/5_route_$corner.spef
  puts "5_route_rc: wrote $output/5_route_$corner.spef"
}
