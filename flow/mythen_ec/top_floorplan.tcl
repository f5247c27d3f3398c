# Top floorplan stage

source flow/mythen_ec/top.tcl

# Read the netlist with the partition's views
read_lefs
read_libraries
read_verilog $output/1_synth.v
link_design $synth(top)
read_timing

# Size the die and the rows
initialize_floorplan -site $kit(site) -die_area $floorplan(die) -core_area $floorplan(core)

# Lay signal tracks on the cells' grid, which the kit's own tracks miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Remove the buffers that ABC added and spread the tie cells
remove_buffers
repair_tie_fanout -separation 5 -max_fanout 8 [lindex [get_lib_pins */[join $kit(tie_high) /]] 0]
repair_tie_fanout -separation 5 -max_fanout 8 [lindex [get_lib_pins */[join $kit(tie_low) /]] 0]

# Swap in scan flip-flops ahead of the grid, since scan_replace crashes once the grid exists
set_dft_config -max_chains $floorplan(scan_chains) -clock_mixing no_mix
scan_replace
puts "floorplan: [llength [get_cells -filter {ref_name =~ sg13g2_sdf*}]] scan flip-flops"

# Place partitions, pins and the estimate registers
source flow/mythen_ec/floorplan.tcl

source flow/mythen_ec/pdn.tcl

report_design_area
save_stage 2_floorplan
