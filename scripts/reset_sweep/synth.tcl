# Register bridge synthesis for the reset sweep

set liberty $::env(SWEEP_LIBERTY)
yosys read_liberty -lib $liberty

# Elaborate the bridge and its synchronizers
yosys read_slang --top ec_reg_bridge rtl/mythen_sync.sv rtl/mythen_reset_sync.sv $::env(SWEEP_BRIDGE)
yosys hierarchy -check -top ec_reg_bridge

# Map flattened to the corner's cells
yosys synth -top ec_reg_bridge -flatten
yosys dfflibmap -liberty $liberty
yosys abc -liberty $liberty
yosys opt_clean -purge

# Check and write
yosys check -assert -mapped
yosys tee -o $::env(SWEEP_NETLIST).stat stat -liberty $liberty
yosys write_verilog -noexpr -noattr $::env(SWEEP_NETLIST)
