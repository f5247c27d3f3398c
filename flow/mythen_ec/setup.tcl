# Top level settings

set flow(sdc) constraints/mythen_ec/func.sdc
# Slew limit of the repairs, half the Liberty's 2.5 ns
# In build E2 the worst path at sign-off (+0.123 ns) ran through a flip-flop output at
# 1.0 ns of slew (0.38 pF) and a nor3 output at 1.71 ns (0.17 pF), 2.7 ns of the path,
# which repair_design left inside the Liberty limit less its 30% margin (runs/route5.rst).
set flow(max_transition) 1.25

# Synthesis
# The partition comes in as a black box from its timing view, by flow/mythen_ec/synth.tcl.
set synth(top) mythen_ec
set synth(rtl) [list \
  rtl/mythen_pkg.sv \
  rtl/mythen_sync.sv \
  rtl/mythen_reset_sync.sv \
  rtl/mythen_clock_gate.sv \
  rtl/ec_converter_port.sv \
  rtl/ec_pass_control.sv \
  rtl/ec_history.sv \
  rtl/ec_window.sv \
  rtl/ec_echo_subtract.sv \
  rtl/ec_leg_control.sv \
  rtl/ec_sign_store.sv \
  rtl/ec_reg_bridge.sv \
  rtl/ec_reg_core.sv \
  rtl/mythen_ec.sv]
set synth(macros) {}
set synth(clock_period_ps) 7270
set synth(abc_load_ff) 6

# Partition views
set partition(cell) mythen_leg
set partition(lef) build/mythen_leg/views/mythen_leg.lef
foreach corner {slow typ fast} {
  set partition(lib,$corner) build/mythen_leg/views/mythen_leg_$corner.lib
  set latency build/mythen_leg/views/mythen_leg_$corner.latency
  if {[file exists $latency]} {
    set partition(insertion_$corner) [string trim [read [set handle [open $latency]]][close $handle]]
  }
}

# Floorplan
# The partitions stand west to east along the south edge, with origins on the 3.36 um grid
# common to both routing pitches. The die height is a whole number of rows that makes the
# die 2.5 to 1 and leaves the strip above the partitions.
set floorplan(leg_size) {769.44 937.44}
set floorplan(leg_orients) {R0 R0 MY MY}
set floorplan(margin) 16.80
set floorplan(channel) 26.88
set floorplan(leg_bottom) 15.12
set floorplan(die_height) 1277.64
set floorplan(scan_chains) 9
set floorplan(pin_clearance) 3.78

lassign $floorplan(leg_size) leg_width leg_height
set floorplan(leg_origins) {}
for {set k 0} {$k < 4} {incr k} {
  set x [expr {$floorplan(margin) + $k * ($leg_width + $floorplan(channel))}]
  lappend floorplan(leg_origins) [list [format %.2f $x] $floorplan(leg_bottom)]
}
set die_width [format %.2f [expr {2 * $floorplan(margin) + 4 * $leg_width + 3 * $floorplan(channel)}]]
set floorplan(die) [list 0 0 $die_width $floorplan(die_height)]
# The rows stop one row below the north edge. With rows up to the edge, the stacks from the
# top row's rail to the TopMetal1 straps met the north pins on Metal4 (four shorts).
set floorplan(north_margin) 3.78
set floorplan(core) [list 0 0 $die_width [format %.2f [expr {$floorplan(die_height) - $floorplan(north_margin)}]]]

# Register blocks in the strip: estimates in one row, the window driver at the middle,
# the sign stores at the west end (x, y and row width, in microns)
set floorplan(estimate_width) 480.0
set floorplan(window_width) 360.0
set floorplan(sign_anchor) {300.0 1096.20 240.0}

# Clock at the middle of the north edge, above the channel between u_leg1 and u_leg2, and
# pin windows along the edges, in microns
set floorplan(clock_x) [format %.2f [expr {$die_width / 2}]]
# No other pin within this distance of core_clk, whose tree wires take double spacing: the
# first routed top had six spacing violations between core_clk and the pins beside it
set floorplan(clock_clearance) 3.0
set floorplan(north_pins) [lmap offset {-200.64 200.64} { format %.2f [expr {$floorplan(clock_x) + $offset}] }]
set strip_bottom [expr {$floorplan(leg_bottom) + $leg_height}]
set floorplan(converter_pins) [list [format %.2f [expr {$strip_bottom + $floorplan(pin_clearance)}]] \
  [format %.2f [expr {$floorplan(die_height) - $floorplan(pin_clearance)}]]]

# Power grid
set pdn(rail_width) 0.44
set pdn(strip_width) 2.2
set pdn(strip_pitch) 75.6
set pdn(strip_offset) 13.6
set pdn(strip_spacing) 35.6
# Stack shapes within this distance of a partition pin's sides, and this far above its
# edge, are removed so that the pin keeps its way out
set pdn(pin_clearance) 1.0
set pdn(pin_reach) 6.0
set pdn(top_width) 10.0
set pdn(top_pitch) 60.48
set pdn(top_offset) 10.08
set pdn(top_spacing) 20.24

# Placement
set place(density) 0.50
set place(padding) 0
set place(routing_adjustment) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# Clock tree
set cts(cluster_size) 8
set cts(cluster_diameter) 60
set cts(buffer_distance) 100
set cts(buffers) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts(root_buffer) sg13g2_buf_8
# Buffers in front of each partition's clock pin, about 0.1 ns each at the slow corner
set cts(partition_delay_buffer) sg13g2_buf_8
set cts(partition_delay_step) 0.1
set cts(partition_delay_buffers) 8
set cts(setup_margin) 0.05
# Fast-corner hold fell by 0.051 ns from global route to the extracted layout, to +0.008 ns,
# and flat timing read the cnv_clean outputs up to 0.021 ns worse than the top alone.
# In build E2 the global route's repair stopped at +0.075 ns and sign-off read +0.022 ns,
# on a scan link between two leaves of the tree 0.2 ns apart (runs/route5.rst).
set cts(hold_margin) 0.15

# Repair at global route
# With the kit's corrected wire model, the routed database's estimate read 0.3 to 0.6 ns
# worse than sign-off's extracted setup slack in builds B to D, but in build E2 the top
# read +0.104 ns at global route and +0.123 ns at sign-off, so the margin is no longer
# left to the estimate (runs/route5.rst).
# Slew and capacitance keep their margin for nets that routing lengthens.
set grt(setup_margin) 0.3
set grt(slew_margin) 30
set grt(cap_margin) 30
set grt(rounds) 4

# Timing ECO on the routed database
set eco(hold_margin) 0.05
set eco(max_buffer_percent) 2
# core_rst_n has no hold check in func (a synchronizer input), but the shift mode times
# its removal at the reset synchronizer's first stage, and build Y met it by only 0.003 ns
# at the fast corner (runs/signoff8.rst). The ECO repairs its hold against the func input
# delay, which equals the shift mode's (0.0 ns at the mean clock arrival).
set eco(hold_from_ports) {core_rst_n}
# The database that the final stage, and with it the hand-off, is written from: 5_route,
# or 5_2_eco to hand off the ECO's result
set final(source) 5_2_eco

# Routing
set route(fill_cells) {sg13g2_fill_1 sg13g2_fill_2}
set route(signal_layers) Metal2-TopMetal1
set route(clock_layers) Metal2-TopMetal1
set route(top_layer) TopMetal1
# Diodes at the partition edges ahead of global routing, since the abstract has no antenna values
set route(before_global) flow/mythen_ec/partition_diodes.tcl
set route(partition_diode) sg13g2_antennanp
# The first top route held 3 violations from iteration 7 to 53 of 64, so more iterations
# buy nothing; each antenna round reruns the router with the same limit
set droute(iterations) 16
# Antenna repair on the global routes with a 20% margin (runs/antenna.rst). The partition
# passes the strict antenna check without it, and its global routes overflow over the SRAM
# pair, where the global router's repair stops.
set route(global_antenna_margin) 20
# Antenna diodes after detailed routing beside gates within 5% of the limit, or 35% at
# macro pins (runs/antenna.rst)
set route(diode) sg13g2_antennanp
set route(antenna_margin) 5
set route(macro_antenna_margin) 35
