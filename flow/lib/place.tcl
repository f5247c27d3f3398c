# Placement stage

source flow/lib/common.tcl
open_stage 2_floorplan
set_repair_slew_limit
set_dont_use $kit(dont_use)
set_routing

# Buffer the ports, so that every port that switches has its own driver or load
buffer_ports -buffer_cell sg13g2_buf_2

# Spread the cells
global_placement -density $place(density) -timing_driven -routability_driven \
  -pad_left $place(padding) -pad_right $place(padding)

# Stitch the scan chains of the partition
# The top's flip-flops run on two clocks, which this ordering would mix.
if {$block eq "mythen_leg"} {
  source flow/lib/scan.tcl
}

report_slack 3_global_place

# Release the held cells, and move the buffers that placement added on SRAM pins beside them
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
if {[llength [macro_instances]] > 0} {
  hold_sram_cells PLACED
}

# Repair slew, capacitance and fanout
protect_synchronizers
repair_design

# Drop the density caps before legalising
# The detailed placer treats a capped blockage as a hard limit per row and then
# fails on cells that global placement left at the cap.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Legalise
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

report_slack 3_place
report_design_area
report_utilization
# Connect the supplies of the cells that placement and repair added
global_connect

save_stage 3_place
