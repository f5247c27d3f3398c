# Flat timing across both levels

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc fail {text} {
  global failures
  puts "FAIL $text"
  lappend failures $text
}

proc stop {text} {
  puts "FAIL $text"
  exit 1
}

set failures {}
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set parasitics [setting FLAT_PARASITICS extracted]
set clocks [setting FLAT_CLOCKS propagated]
set out [setting FLAT_OUT build/flat/${mode}_$corner]
file mkdir $out
puts "flat_timing: mode $mode, corner $corner, parasitics $parasitics, clocks $clocks"
if {$parasitics eq "none"} {
  puts "NOTE no parasitics are read: these figures are estimates"
} elseif {$parasitics ne "extracted"} {
  puts "NOTE parasitics are $parasitics, not extracted: these figures are estimates"
}
if {$clocks ne "propagated"} {
  puts "NOTE clocks are ideal: no clock tree is timed"
}

# Find the views of the corner
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C}
  typ {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C}
}
if {![dict exists $views $corner]} {
  stop "unknown corner $corner"
}
lassign [dict get $views $corner] cell_view sram_view
set leg_netlist [setting FLAT_LEG_NETLIST build/signoff/mythen_leg/layout/final.v]
set top_netlist [setting FLAT_TOP_NETLIST build/signoff/mythen_ec/layout/final.v]
set sdc constraints/mythen_ec/$mode.sdc
set spef_files [setting FLAT_SPEF {}]

# Check that every input exists
set inputs [list $kit/$cell_view.lib $kit/$sram_view.lib $leg_netlist $top_netlist $sdc]
foreach pair $spef_files {
  lappend inputs [lindex $pair 1]
}
foreach file $inputs {
  if {![file isfile $file]} {
    stop "missing file $file"
  }
}
if {$parasitics ne "none" && ![llength $spef_files]} {
  stop "no SPEF given for $parasitics parasitics"
}

# Copy the SRAM view with its capacitance limits in picofarads
# The kit writes them in farads (6.4e-14), which would flag every net on the macro.
set library [setting FLAT_LIBRARY build/flat/lib]
file mkdir $library
set handle [open $kit/$sram_view.lib]
set lines [split [read $handle] \n]
close $handle
set fixed [lmap line $lines {
  if {[regexp {^(\s*max_capacitance\s*:\s*)"?([-+.0-9eE]+)"?(\s*;.*)$} $line -> head value tail] && $value < 1e-6} {
    set line "$head[format %g [expr {$value * 1e12}]]$tail"
  }
  set line
}]
set sram_copy $library/$sram_view.lib
set handle [open $sram_copy.[pid] w]
puts -nonewline $handle [join $fixed \n]
close $handle
file rename -force $sram_copy.[pid] $sram_copy

# Read the views and link the whole design
read_liberty $kit/$cell_view.lib
read_liberty $sram_copy
read_verilog $leg_netlist
read_verilog $top_netlist
link_design mythen_ec

# Check that every context holds the partition's netlist and every cell has a view
set contexts {u_leg0 u_leg1 u_leg2 u_leg3}
foreach context $contexts {
  set instance [get_cells -quiet $context]
  if {$instance eq ""} {
    fail "unlinked instance: $context is missing"
  } elseif {[get_property $instance ref_name] ne "mythen_leg" || [$instance is_leaf]} {
    fail "unlinked instance: $context is a [get_property $instance ref_name] without a netlist"
  }
}
set unlinked {}
foreach instance [sta::network_leaf_instances] {
  if {[[$instance cell] liberty_cell] eq "NULL"} {
    lappend unlinked [get_full_name $instance]
  }
}
if {[llength $unlinked]} {
  fail "unlinked instance: [llength $unlinked] cells have no timing view, [lrange $unlinked 0 4]"
}
if {[llength $failures]} {
  stop "the design is not linked, so it is not timed"
}
puts "flat_timing: linked [llength [sta::network_leaf_instances]] cells"

# Read the parasitics, the top's first and then the partition's once for each context
# Read them all before the SDC, which asks for clock arrivals. A top SPEF read after a
# partition's drops the partition's side of every net that crosses its pins, and a SPEF
# read after any timing update leaves delays that were already computed as they were.
if {$parasitics ne "none" && [lindex $spef_files 0 0] ne ""} {
  stop "the first SPEF must be the top level's"
}
foreach pair $spef_files {
  lassign $pair path file
  set handle [open $file]
  set divider /
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $handle
  sta::set_path_divider $divider
  if {$path eq ""} {
    puts "flat_timing: reading $file"
    read_spef $file
  } else {
    puts "flat_timing: reading $file into $path"
    read_spef -path $path $file
  }
  sta::set_path_divider /
}

# Read the constraints as sign-off does
# The SDC's port budgets take their reference register from the built tree, so the
# tree must be marked built before the SDC is read.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
source $sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Count the loaded nets without parasitics
# A driver whose net reaches no load, such as a port of a chain that is not
# stitched yet, has no wire to extract and is left out.
proc has_loads {name} {
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
  # A pin on no net comes back as NULL
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  set loads 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    incr loads [[$pins next] is_load]
  }
  $pins finish
  expr {$loads > 0}
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+ (?:partially )?unannotated drivers} $annotation] != 2} {
  stop "cannot read the report of report_parasitic_annotation"
}
set unannotated {}
set unloaded 0
foreach line [expr {$parasitics eq "none" ? {} : [split $annotation \n]}] {
  if {![regexp {^ (\S.*)$} $line -> driver]} continue
  if {[has_loads $driver]} {
    lappend unannotated $driver
  } else {
    incr unloaded
  }
}
set handle [open $out/unannotated.txt w]
puts $handle $annotation
close $handle
puts "flat_timing: [llength $unannotated] loaded and $unloaded unloaded drivers have no or partial parasitics"
if {$parasitics ne "none" && [llength $unannotated]} {
  fail "unannotated: [llength $unannotated] loaded nets have no or partial parasitics, [lrange $unannotated 0 4]"
}

# Report the whole design and its misses
# Each search frees the path ends of the one before, so every figure is taken
# from them at once.
proc misses {delay} {
  set ends [find_timing_paths -path_delay $delay -slack_max -1e-6 -group_path_count 1000000 -endpoint_path_count 1 \
    -sort_by_slack]
  set worst [lmap end [lrange $ends 0 4] {
    format "%.3f ns %s from %s" [get_property $end slack] [get_full_name [get_property $end endpoint]] \
      [get_full_name [get_property $end startpoint]]
  }]
  list [llength $ends] $worst
}

set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
lassign [misses max] setup_failing setup_worst
lassign [misses min] hold_failing hold_worst
puts [format "SUMMARY setup WNS %.3f ns, TNS %.3f ns, %d endpoints failing, hold WNS %.3f ns, TNS %.3f ns, %d endpoints failing, %d unannotated nets" \
  $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing [llength $unannotated]]
set handle [open $out/summary.csv w]
puts $handle "mode,corner,parasitics,clocks,setup_wns_ns,setup_tns_ns,setup_failing,hold_wns_ns,hold_tns_ns,hold_failing,unannotated"
puts $handle [format "%s,%s,%s,%s,%.3f,%.3f,%d,%.3f,%.3f,%d,%d" $mode $corner $parasitics $clocks \
  $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing [llength $unannotated]]
close $handle

# Write the worst paths of each side, and the misses where there are any
foreach {side delay failing worst} [list setup max $setup_failing $setup_worst hold min $hold_failing $hold_worst] {
  report_checks -path_delay $delay -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/${side}_worst.rpt
  file delete $out/${side}_misses.rpt $out/${side}_paths.rpt
  if {!$failing} continue
  fail "$side: $failing endpoints have negative slack"
  foreach line $worst {
    puts "MISS $side $line"
  }
  report_checks -path_delay $delay -slack_max -1e-6 -group_path_count 1000000 -endpoint_path_count 1 \
    -format end > $out/${side}_misses.rpt
  report_checks -path_delay $delay -slack_max -1e-6 -group_path_count 20 -fields {slew cap fanout} \
    -digits 3 > $out/${side}_paths.rpt
}

# Report the worst path of each port group and inside each context
set groups {
  window {win_*}
  control {seq_* upd_* coef_req coef_write coef_addr* coef_wdata*}
  estimate {echo_est* echo_valid}
  read_data {coef_ack coef_rdata*}
  scan {scan_*}
  reset {core_rst_n}
}

proc worst {delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return {none {} {}}
  }
  set end [lindex $ends 0]
  list [format %.3f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]
}

set handle [open $out/groups.csv w]
puts $handle "mode,corner,context,group,setup_ns,setup_startpoint,setup_endpoint,hold_ns,hold_startpoint,hold_endpoint"
foreach context $contexts {
  set cells [get_cells $context/*]
  dict for {group patterns} $groups {
    set pins [get_pins -quiet [lmap pattern $patterns { string cat $context/ $pattern }]]
    if {![llength $pins]} {
      fail "$context has no pin of group $group"
      continue
    }
    set setup [worst max -through $pins]
    set hold [worst min -through $pins]
    puts $handle [join [list $mode $corner $context $group {*}$setup {*}$hold] ,]
    puts "flat_timing: $context $group setup [lindex $setup 0], hold [lindex $hold 0]"
  }
  set setup [worst max -from $cells -to $cells]
  set hold [worst min -from $cells -to $cells]
  puts $handle [join [list $mode $corner $context inside {*}$setup {*}$hold] ,]
  puts "flat_timing: $context inside setup [lindex $setup 0], hold [lindex $hold 0]"
}
close $handle

# Report each partition port's worst slack in each context, for the port budgets
set handle [open $out/ports.csv w]
puts $handle "mode,corner,context,port,direction,setup_ns,hold_ns"
foreach context $contexts {
  foreach pin [get_pins $context/*] {
    set port [string range [get_full_name $pin] [string length $context/] end]
    set setup [lindex [worst max -through $pin] 0]
    set hold [lindex [worst min -through $pin] 0]
    puts $handle [join [list $mode $corner $context $port [get_property $pin direction] $setup $hold] ,]
  }
  puts "flat_timing: $context port slacks written"
}
close $handle
puts "flat_timing: wrote $out/groups.csv, $out/ports.csv and $out/summary.csv"

if {[llength $failures]} {
  puts "flat_timing: FAIL, [llength $failures] problems"
  exit 1
}
puts "flat_timing: PASS"
