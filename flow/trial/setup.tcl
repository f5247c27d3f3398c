# SRAM trial settings

set flow(sdc) flow/trial/trial.sdc

# Synthesis
set synth(top) sram_trial
set synth(rtl) {flow/trial/sram_trial.sv}
set synth(macros) {RM_IHPSG13_1P_64x64_c2_bm_bist}
set synth(clock_period_ps) 7270
set synth(abc_load_ff) 6

# Floorplan
set floorplan(die) {0 0 206.40 801.36}
set floorplan(core) {0 0 206.40 801.36}
set floorplan(sram_halo) 10.0
set floorplan(scan_chains) 0

# Power grid
set pdn(rail_width) 0.44
set pdn(metal5_width) 1.8
set pdn(metal5_pitch) 60.48
set pdn(metal5_offset) 20.79
set pdn(metal5_spacing) 28.44
set pdn(top_width) 2.2
set pdn(top_pitch) 32.0
set pdn(top_offset) 6.9
set pdn(top_spacing) 13.8

# Placement
set place(density) 0.55
set place(padding) 0
set place(routing_adjustment) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Routing
set route(signal_layers) Metal2-Metal5
set route(clock_layers) Metal2-Metal5
set droute(iterations) 64
