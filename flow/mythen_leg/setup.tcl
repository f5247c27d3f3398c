# Leg partition settings

set flow(sdc) constraints/mythen_leg/func.sdc

# Synthesis
set synth(top) mythen_leg
set synth(rtl) [list \
  rtl/mythen_pkg.sv \
  rtl/mythen_sync.sv \
  rtl/mythen_sram.sv \
  rtl/leg_add4.sv \
  rtl/leg_adder_tree.sv \
  rtl/leg_coef_access.sv \
  rtl/leg_multiplier.sv \
  rtl/leg_sequencer.sv \
  rtl/leg_updater.sv \
  rtl/mythen_leg.sv]
set synth(macros) {RM_IHPSG13_1P_64x64_c2_bm_bist}
set synth(clock_period_ps) 7270
set synth(abc_load_ff) 6

# Floorplan
# The width is a multiple of 3.36 um, which holds a whole number of both routing
# pitches (0.48 and 0.42 um), so that mirrored copies land on the top's tracks.
# It gives each SRAM a half column of about 180 um. The height is a whole number of
# rows that brings placed utilization over the core less the SRAMs and halos to 53%.
set floorplan(die) {0 0 769.44 937.44}
set floorplan(core) {0 0 769.44 937.44}
set floorplan(sram_halo) 10.0
set floorplan(sram_gap) 2.40
set floorplan(sram_lanes) 4
set floorplan(band_density) 75
set floorplan(pin_layer) Metal4
set floorplan(pin_size) {0.30 0.80}
set floorplan(pin_pitch) 0.96
set floorplan(sum_width) 120.0
set floorplan(scan_chains) 8

# Power grid
# TopMetal1 straps at a 32 um pitch, with VDD 16 um from VSS, always cross the
# 38.8 um wide VDD bars of a turned SRAM. The VDDARRAY bars are only 18.9 um wide,
# so the floorplan moves each SRAM until a VDD strap lies over them. Each Metal5
# stripe lies midway between two rails.
set pdn(rail_width) 0.44
set pdn(metal5_width) 1.8
set pdn(metal5_pitch) 60.48
set pdn(metal5_offset) 20.79
set pdn(metal5_spacing) 28.44
set pdn(top_width) 2.2
set pdn(top_pitch) 32.0
set pdn(top_offset) 10.2
set pdn(top_spacing) 13.8

# Placement
set place(density) 0.57
set place(padding) 0
# Metal4 and Metal5 keep their full capacity, since every overflow lies over the SRAM
# pair S1 and S2, where the global router finds no capacity on either.
set place(routing_adjustment) {Metal2 0.65 Metal3 0.3 Metal4 0.0 Metal5 0.0}

# Routing
set route(signal_layers) Metal2-Metal5
set route(clock_layers) Metal2-Metal5

# Clock tree
set cts(cluster_size) 8
set cts(cluster_diameter) 60
set cts(buffer_distance) 100
set cts(buffers) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set cts(root_buffer) sg13g2_buf_8
set cts(setup_margin) 0.05
set cts(hold_margin) 0.05

# Repair at global route
# With the kit's corrected wire model, the routed database's estimate reads 0.4 to 0.6 ns
# worse than sign-off's extracted setup slack at both levels, so a small margin serves.
# Slew and capacitance keep their margin for nets that routing lengthens.
set grt(setup_margin) 0.1
set grt(slew_margin) 30
set grt(cap_margin) 30
set grt(rounds) 4

# Timing ECO on the routed database
set eco(hold_margin) 0.05
set eco(max_buffer_percent) 2
# The database that the final stage, and with it the hand-off, is written from: 5_route,
# or 5_2_eco to hand off the ECO's result
# The ECO raised fast-corner hold from +0.030 ns to +0.048 ns (func) and +0.032 ns (shift)
# on build R's partition, and the top signed off on its views in build T (runs/eco.rst,
# runs/signoff6.rst).
set final(source) 5_2_eco
set route(fill_cells) {sg13g2_fill_1 sg13g2_fill_2}
set cts(sram_lead) 0.4
set cts(max_sink_distance) 150
set droute(iterations) 64
# Antenna diodes: beside the gates behind the inputs ahead of global routing, and after
# detailed routing beside gates within 5% of the limit, or 35% at the SRAMs' pins, whose
# LEF gate area exceeds the layout's by about 40% (runs/antenna.rst)
set route(diode) sg13g2_antennanp
set route(before_global) flow/mythen_leg/input_diodes.tcl
set route(antenna_margin) 5
set route(macro_antenna_margin) 35
