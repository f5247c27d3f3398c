# Global routing stage

source flow/lib/common.tcl
set ::clock_tree_built 1
open_stage 4_cts
set_repair_slew_limit
set_propagated_clock [all_clocks]
set_dont_use $kit(dont_use)
set_routing
if {[info exists route(before_global)]} {
  source $route(before_global)
}

# Route globally, keeping the result past overflow so that its map can be read
global_route -congestion_report_file $output/reports/5_1_grt_congestion.rpt \
  -congestion_iterations 100 -allow_congestion -verbose

# Repair setup and hold from the routed estimate
protect_synchronizers
estimate_parasitics -global_routing
report_slack 5_1_grt_before_repair current
report_hold 5_1_grt_before_repair
# Repair setup, removing chains of rebuffer cells and sizing again
# Setup repair strung 52 rebuffer cells in series on a side path of the partition's
# coefficient select, which then came out 2.5 ns late once placed and routed.
proc repair_setup {round} {
  global grt
  repair_timing -setup -skip_pin_swap -setup_margin $grt(setup_margin) -max_passes 200
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    set driver [[$input getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
      lappend chained [$inst getName]
    }
  }
  puts "5_1_grt: round $round, [llength $chained] rebuffer cells driven by another rebuffer cell"
  if {[llength $chained]} {
    remove_buffers {*}$chained
    estimate_parasitics -global_routing
    repair_timing -setup -skip_pin_swap -skip_buffering -setup_margin $grt(setup_margin) -max_passes 200
  }
}

# Legalise and reroute the nets that repair changed
proc reroute {} {
  global output
  global_route -start_incremental
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -allow_congestion -congestion_report_file $output/reports/5_1_grt_congestion.rpt
  estimate_parasitics -global_routing
}

# Repair slew and capacitance first: routed detours round the SRAMs lengthen some nets
# beyond what the placement estimate gave, and setup repair does not buffer them
repair_design -slew_margin $grt(slew_margin) -cap_margin $grt(cap_margin)
repair_setup 1
reroute
report_slack 5_1_grt_round_1 global_routing

# Repair again on the rerouted nets, since repair estimates the nets it changes from placement
# A window register's net had moved back to 0.27 pF against its 0.30 pF limit by the end of
# the first round, inside the margin that the first repair_design had kept, and came to
# 0.32 pF routed.
repair_setup 2
repair_design -slew_margin $grt(slew_margin) -cap_margin $grt(cap_margin)
repair_timing -hold -hold_margin $cts(hold_margin) -max_buffer_percent 10
reroute

# Repair again while the last reroute leaves a miss
# In one top build the second reroute sent a window register's net round a 0.59 pF
# detour after every repair had run, 2 ns late and over the slew limit. Here the router
# is opened before the repairs, so that it reroutes every net that they change.
set scene [sta::find_scene slow]
for {set round 3} {$round <= $grt(rounds)} {incr round} {
  set wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts [format "5_1_grt: before round %d, WNS %.3f ns, %d slew and %d capacitance violations" \
    $round $wns $slews $caps]
  if {$wns >= 0 && $slews == 0 && $caps == 0} break

  global_route -start_incremental
  repair_design -slew_margin $grt(slew_margin) -cap_margin $grt(cap_margin)
  repair_setup $round
  repair_timing -hold -hold_margin $cts(hold_margin) -max_buffer_percent 10
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -allow_congestion -congestion_report_file $output/reports/5_1_grt_congestion.rpt
  estimate_parasitics -global_routing
}

report_slack 5_1_grt global_routing
report_hold 5_1_grt
report_design_area
report_utilization
global_connect

save_stage 5_1_grt

# Count the global routing cells that overflow
set handle [open $output/reports/5_1_grt_congestion.rpt]
set overflow [regexp -all {violation type} [read $handle]]
close $handle
puts "5_1_grt: $overflow global routing cells overflow"
