# Top placement stage

source flow/mythen_ec/top.tcl
open_stage 2_floorplan
set_repair_slew_limit
set_dont_use $kit(dont_use)
set_routing

# Buffer the ports, so that every port that switches has its own driver or load
buffer_ports -buffer_cell sg13g2_buf_2

# Spread the cells
# The strip is about 27% full, and the routability mode diverged there (GPL-0305) with
# its inflation uncapped (136%) and capped at 1.5 (110%), so placement is timing driven only.
global_placement -density $place(density) -timing_driven \
  -pad_left $place(padding) -pad_right $place(padding)

# Stitch the scan chains through the partitions
source flow/mythen_ec/scan.tcl
report_slack 3_global_place

# Release the anchored registers for legalisation
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# Repair slew, capacitance and fanout, then setup on the long strip runs
protect_synchronizers
repair_design
repair_timing -setup -skip_pin_swap

# Legalise
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

report_slack 3_place
report_design_area
report_utilization

# Report the worst path of each group of top-level paths
file delete $output/reports/groups.rpt
report_group converter_in -from [get_ports {cnv_strobe cnv_tx* cnv_rx* cnv_phase*}]
report_group converter_out -to [get_ports {cnv_clean* cnv_valid}]
report_group register_in -from [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
report_group register_out -to [get_ports {reg_ack reg_rdata*}]
foreach leg {u_leg0 u_leg1 u_leg2 u_leg3} {
  report_group ${leg}_window -to [get_pins $leg/win_*]
  report_group ${leg}_control -to [get_pins "$leg/seq_* $leg/upd_* $leg/coef_req $leg/coef_write $leg/coef_addr* $leg/coef_wdata*"]
  report_group ${leg}_estimate -through [get_pins "$leg/echo_est* $leg/echo_valid"]
  report_group ${leg}_read_data -through [get_pins "$leg/coef_ack $leg/coef_rdata*"]
}

# Connect the supplies of the cells that placement and repair added
global_connect

save_stage 3_place
