# Port slack of the partition alone

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc stop {text} {
  puts "FAIL $text"
  exit 1
}

set mode [setting PORT_MODE func]
set corner [setting PORT_CORNER slow]
set netlist [setting PORT_NETLIST build/signoff/mythen_leg/layout/final.v]
set spef [setting PORT_SPEF {}]
set library [setting PORT_LIBRARY build/flat/lib]
set out [setting PORT_OUT build/rebudget/partition_${mode}_$corner.csv]
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C}
}
if {![dict exists $views $corner]} {
  stop "unknown corner $corner"
}
lassign [dict get $views $corner] cell_view sram_view

# The constraints as the sign-off run read them, with each port's budget written out
set sdc [setting PORT_SDC build/signoff/mythen_leg/timing/$mode/[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]/effective.sdc]
foreach file [list $kit/$cell_view.lib $library/$sram_view.lib $netlist $spef $sdc] {
  if {![file isfile $file]} {
    stop "missing file $file"
  }
}
puts "port_slack: mythen_leg alone, mode $mode, corner $corner"

# Read the partition with its extracted parasitics and constraints
# The SRAM view is the flat timing's copy, with its capacitance limits in picofarads.
read_liberty $kit/$cell_view.lib
read_liberty $library/$sram_view.lib
read_verilog $netlist
link_design mythen_leg
read_spef $spef

# Read the sign-off run's constraints in the units that it wrote them in
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Write the worst setup and hold slack of the paths from or to each port
proc worst {delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return none
  }
  format %.3f [get_property [lindex $ends 0] slack]
}

file mkdir [file dirname $out]
set handle [open $out w]
puts $handle "mode,corner,port,direction,setup_ns,hold_ns"
set count 0
foreach port [get_ports *] {
  set direction [get_property $port direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set setup [worst max $side $port]
  set hold [worst min $side $port]
  puts $handle [join [list $mode $corner [get_full_name $port] $direction $setup $hold] ,]
  incr count
}
close $handle
puts "port_slack: wrote $count ports to $out"
