# Timing ECO on the routed database

source flow/lib/common.tcl
set ::clock_tree_built 1
open_stage 5_route
set_propagated_clock [all_clocks]
set_dont_use $kit(dont_use)
set_routing

# Read the parasitics that the rc stage extracted from the same routed database
# Extracting here would spoil the routing: extract_parasitics rewrites every net's wire,
# drops the router's patches and joins some pin access points on a slant, which the router
# then rejects (DRT-1010) or cannot clean. It also leaves the timer without parasitics
# until a SPEF is read back.
foreach corner $kit(corners) {
  set spef $output/5_route_$corner.spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $output/5_route.odb]} {
    error "5_2_eco: $spef is missing or older than 5_route.odb"
  }
  read_spef -corner $corner $spef
}
# Time the hold of the ports that another mode times
# The func SDC leaves the hold of some inputs out, but the shift mode times it, and the
# flow repairs func only. The exception is lifted here, in the flow's timer alone and before
# the slacks are first read, so that hold repair covers those paths too and the comparison
# below reads both sides alike; the sign-off SDC is unchanged.
if {[info exists eco(hold_from_ports)]} {
  unset_path_exceptions -hold -from [get_ports $eco(hold_from_ports)]
  puts "5_2_eco: hold timed from $eco(hold_from_ports) for repair"
}

report_slack 5_2_eco_before current
report_hold 5_2_eco_before

# Collect the worst setup and hold slack, in picoseconds
proc worst_slacks {} {
  global kit
  set slacks [dict create]
  dict set slacks "slow setup" [worst_slack slow max]
  foreach corner $kit(corners) {
    dict set slacks "$corner hold" [worst_slack $corner min]
  }
  return $slacks
}

proc worst_slack {corner kind} {
  return [expr {round(1000 * [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $kind]])}]
}

set slacks_before [worst_slacks]

# Record every net's pins with their cells' masters and places
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      lappend list "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

set block [ord::get_db_block]
set before [net_pins $block]
set places [cell_places $block]

# Repair hold and setup
protect_synchronizers
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $eco(hold_margin) -max_buffer_percent $eco(max_buffer_percent)
repair_timing -setup -skip_pin_swap -setup_margin 0.0

# Count the new and resized cells
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    incr added
  } elseif {[lindex [dict get $places $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "5_2_eco: $added cells added, $resized resized"
legalise_changes $block $places

# Drop the wires of every net whose pins changed or moved
set after [net_pins $block]
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "5_2_eco: $touched nets to reroute"

# Keep the routed database where the repair changed nothing
# Routing and extracting it again moved the top's setup slack by 1 ps (build Z4), which the
# comparison below would count against a repair that did nothing.
if {$added == 0 && $resized == 0 && $touched == 0} {
  file copy -force $output/5_route.odb $output/5_2_eco.odb
  foreach corner $kit(corners) {
    file copy -force $output/5_route_$corner.spef $output/5_2_eco_$corner.spef
  }
  # Date the copy now, since file copy keeps the routed database's time and make would
  # otherwise run this stage again on every call
  file mtime $output/5_2_eco.odb [clock seconds]
  puts "5_2_eco: nothing to repair, 5_2_eco.odb is a copy of 5_route.odb"
  puts "5_2_eco: wrote $output/5_2_eco.odb"
  exit
}
global_route -end_incremental -allow_congestion

# Take the clock tree's rules off its nets while routing
# The router reads a routed net back without its tapers and applies the rule's double spacing
# up to each clock buffer pin: the unchanged partition gave 142 Metal1 and Metal2 spacing
# markers, and the router rerouted all 21 trunk nets and moved the clock arrivals by up to
# 3 ps. Without the rules it keeps their wires. Rerouted nets get only the default spacing
# to the trunk.
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend rules $net $rule
    $net setNonDefaultRule NULL
  }
}

# Route the dropped nets
filler_placement $route(fill_cells)
global_connect
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
detailed_route -output_drc $output/reports/5_2_eco_drc.rpt -droute_end_iter $droute(iterations) -verbose 1

# Repair antennas with diodes and route the touched nets again, a few rounds at most
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  remove_fillers
  set places [cell_places $block]
  repair_antennas -iterations 1 -ratio_margin 20
  legalise_changes $block $places
  filler_placement $route(fill_cells)
  global_connect
  detailed_route -output_drc $output/reports/5_2_eco_drc.rpt -droute_end_iter $droute(iterations) -verbose 1
}
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $output/reports/5_2_eco_antenna.rpt]

# Give the clock nets their rules back
foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}
puts "5_2_eco: $violations detailed routing violations, $antennas nets with antenna violations"
save_stage 5_2_eco

# Extract the repaired block and time it as the final stage does
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(platform)/IHP_rcx_patterns.rules
foreach corner $kit(corners) {
  set scale [dict get $kit(rc_scale) $corner]
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  write_spef $output/5_2_eco_$corner.spef
  read_spef -corner $corner $output/5_2_eco_$corner.spef
}
report_slack 5_2_eco current
report_hold 5_2_eco
report_design_area

# Compare with the routed database
set worse {}
dict for {name slack} [worst_slacks] {
  set previous [dict get $slacks_before $name]
  puts [format "5_2_eco: %s WNS %+d ps, was %+d ps" $name $slack $previous]
  if {$slack < $previous} {
    lappend worse $name
  }
}
if {$violations > 0 || $antennas > 0} {
  error "5_2_eco: $violations routing and $antennas antenna violations remain, see $output/reports/5_2_eco_drc.rpt"
}
if {[llength $worse] > 0} {
  error "5_2_eco: [join $worse {, }] slack is worse than on 5_route"
}
