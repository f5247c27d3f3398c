# Cell delays of the swept bridge

read_liberty $::env(SWEEP_LIBERTY)
read_verilog $::env(SWEEP_NETLIST)
link_design ec_reg_bridge

# Enable the clear arcs, which OpenSTA leaves out by default. Without them every
# flip-flop clears with no delay, and the reset reaches rst_n about 0.4 ns early
# at the slow corner.
set sta_preset_clear_arcs_enabled 1

write_sdf -no_timestamp -no_version $::env(SWEEP_SDF)
