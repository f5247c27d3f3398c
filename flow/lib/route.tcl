# Detailed routing stage

source flow/lib/common.tcl
if {$block eq "trial"} {
  open_stage 3_place
  set_routing
  global_route -congestion_report_file $output/reports/5_route_congestion.rpt -verbose
} else {
  set ::clock_tree_built 1
  open_stage 5_1_grt
  set_propagated_clock [all_clocks]
  set_routing
}

# Repair antennas on the global routes with a margin, ahead of detailed routing
# The rounds after detailed routing repair only what OpenROAD's checker reads over 200,
# and it read a top's nets at 199.5 that the kit's deck, with diodes counted only where
# the net already joins them, read at 200.4 to 200.6 (runs/antenna.rst). Diodes only:
# jumpers crowded the guides until the router stopped (DRT-0352). Set per level.
if {[info exists route(global_antenna_margin)]} {
  repair_antennas -iterations 1 -ratio_margin $route(global_antenna_margin) -diode_only
  global_route -start_incremental
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -allow_congestion
}

# Fill the rows ahead of routing
# Plain fill cells only, since the decap cells break Metal1 spacing in the kit's deck.
if {[info exists route(fill_cells)]} {
  filler_placement $route(fill_cells)
  global_connect
}

# Route and count the checker's markers
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
detailed_route -output_drc $output/reports/5_route_drc.rpt -droute_end_iter $droute(iterations) -verbose 1

# Repair antennas with diodes and route the touched nets again, a few rounds at most
# The global router's own repair stops on the overflow over the SRAM pair, so the
# repair runs on the detailed routes. A round repairs the checker's violations if there
# are any, and otherwise puts diodes at the gates near the limit, which the checker's
# repair leaves alone. Each round's routing can move other nets, so the rounds go on
# until neither finds a gate. The top's route in build F needed all of five rounds, the
# last of them on the checker's violations, so eight are allowed.
if {[info exists route(antenna_margin)]} {
  source flow/lib/antenna.tcl
}
for {set round 1} {$round <= 8} {incr round} {
  if {[check_antennas] > 0} {
    puts "5_route: antenna round $round repairs the checker's violations"
    remove_fillers
    repair_antennas -iterations 1 -ratio_margin 20
    detailed_placement
    filler_placement $route(fill_cells)
    global_connect
    detailed_route -output_drc $output/reports/5_route_drc.rpt -droute_end_iter $droute(iterations) -verbose 1
  } elseif {![info exists route(antenna_margin)] || [antenna_margin_round $round] == 0} {
    break
  }
}
set antennas [check_antennas -report_file $output/reports/5_route_antenna.rpt]
puts "5_route: $antennas nets over the antenna limit"
set violations [detailed_route_num_drvs]
puts "5_route: $violations detailed routing violations"

# Save the database for reading, and stop the build on any violation that is left
save_stage 5_route
if {$violations > 0} {
  error "5_route: $violations violations remain, see $output/reports/5_route_drc.rpt"
}
if {$antennas > 0} {
  error "5_route: $antennas nets over the antenna limit remain, see $output/reports/5_route_antenna.rpt"
}
