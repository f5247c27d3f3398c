# Timing ECO on the routed database
#
# Not part of the build: its first run on the partition ended with 130,044 detailed
# routing violations and DRT-0206 (runs/route1.rst), and the final stage reads 5_route.
#
# Extraction gives the clock tree less wire delay than the placement estimate that the
# tree and global-route repairs worked from, so a few hold paths close to the SRAMs lose
# their margin once the block is routed. This stage times the routed block with extracted
# parasitics, repairs hold and setup, reroutes only the nets whose pins changed or moved,
# and fills again.

source flow/lib/common.tcl
set ::clock_tree_built 1
open_stage 5_route
set_propagated_clock [all_clocks]
set_dont_use $kit(dont_use)
set_routing

proc extract {} {
  global kit
  extract_parasitics -ext_model_file $kit(platform)/IHP_rcx_patterns.rules
}
define_process_corner -ext_model_index 0 X
extract
report_slack 5_2_eco_before current
report_hold 5_2_eco_before

# Record every net's pins and their positions, to find the nets that the repair touches
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      lappend list "[$inst getName]/[[$iterm getMTerm] getName] $x $y [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

set block [ord::get_db_block]
set before [net_pins $block]

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $eco(hold_margin) -max_buffer_percent $eco(max_buffer_percent)
repair_timing -setup -skip_pin_swap -setup_margin 0.0
detailed_placement
check_placement -verbose

# Drop the wires of every net whose pins changed or moved, so that the router redoes them
set after [net_pins $block]
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "5_2_eco: $touched nets rerouted"

# Drop the wires of every net on a macro pin or a block pin as well
# The router cannot read back its own off-track paths to the SRAM pins and to the block's
# edge pins from the database: it stopped on them with DRT-1010 (non-orthogonal wire).
set edge_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set edge [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set edge 1; break }
  }
  if {$edge} {
    odb::dbWire_destroy [$net getWire]
    incr edge_nets
  }
}
puts "5_2_eco: $edge_nets nets on macro or block pins rerouted"
global_route -end_incremental -allow_congestion

filler_placement $route(fill_cells)
global_connect
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
detailed_route -output_drc $output/reports/5_2_eco_drc.rpt -droute_end_iter $droute(iterations) -verbose 1
check_antennas -report_file $output/reports/5_2_eco_antenna.rpt
set violations [detailed_route_num_drvs]
puts "5_2_eco: $violations detailed routing violations"

extract
report_slack 5_2_eco current
report_hold 5_2_eco
save_stage 5_2_eco
if {$violations > 0} {
  error "5_2_eco: $violations violations remain, see $output/reports/5_2_eco_drc.rpt"
}
