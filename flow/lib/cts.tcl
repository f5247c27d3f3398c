# Clock tree stage

source flow/lib/common.tcl
open_stage 3_place
set_repair_slew_limit
set_dont_use $kit(dont_use)
set_routing

# Build the tree
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stop at 8.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts(cluster_size) \
  -sink_clustering_max_diameter $cts(cluster_diameter) -distance_between_buffers $cts(buffer_distance) \
  -buf_list $cts(buffers) -root_buf $cts(root_buffer) -repair_clock_nets
report_cts -out_file $output/reports/4_cts_tree.rpt

# Time against the built tree
set ::clock_tree_built 1
read_timing
set_repair_slew_limit
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
report_clock_arrivals 4_cts_tree

# Move a clock pin up its branch of the tree to the net whose arrival at the slow corner
# lies nearest the target, in seconds
proc retap_clock {clock_pin target} {
  set net [$clock_pin getNet]
  set best $net
  set best_error 1.0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set driver_pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$driver_pin eq ""} break
    set found [::clock_arrival::at_vertex [lindex [$driver_pin vertices] 0] rise 1]
    if {![dict exists $found core_clk slow]} break
    set error [expr {abs([dict get $found core_clk slow] - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  $clock_pin disconnect
  $clock_pin connect $best
  puts [format "4_cts: %s taken from %s, %.3f ns from its target" [[$clock_pin getInst] getName] [$best getName] [expr {$best_error * 1e9}]]
}

# Tap the SRAM clocks early, and each partition's clock ahead by its own insertion delay
# The tree builder balances macro branches against the registers with delay buffers, which
# the moved pins leave without a load. Those buffers are removed.
lassign [::clock_arrival::measure core_clk] name pins means
set register_mean [dict get $means slow]
foreach inst [macro_instances] {
  if {[info exists cts(sram_lead)] && [$inst findITerm A_CLK] ne "NULL"} {
    retap_clock [$inst findITerm A_CLK] [expr {$register_mean - $cts(sram_lead) * 1e-9}]
  }
  if {[array exists partition] && [[$inst getMaster] getName] eq $partition(cell)} {
    retap_clock [$inst findITerm core_clk] [expr {$register_mean - $partition(insertion_slow) * 1e-9}]
  }
}

# Delay each partition's clock pin up to its target with buffers in front of it
# The tree builder balances a partition by the view's clock paths, not by their mean, and
# put the pins 0.26 to 0.47 ns too early for the mean arrival; the retap above can only
# move a pin up its branch, to an earlier net.
proc delay_clock_pin {clock_pin target} {
  global cts
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cts(partition_delay_buffer)]
  set inst_name [[$clock_pin getInst] getName]
  set pin [get_pins $inst_name/[[$clock_pin getMTerm] getName]]
  lassign [[$clock_pin getBBox] xCenter] x
  set y [expr {[[$clock_pin getBBox] yMax] + [ord::microns_to_dbu 10]}]
  set count 0
  while {1} {
    # Measure again, which brings the arrivals up to date after the edit
    estimate_parasitics -placement
    ::clock_arrival::measure core_clk
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] core_clk slow]
    set gap [expr {$target - $arrival}]
    if {$gap < $cts(partition_delay_step) * 0.5e-9 || $count >= $cts(partition_delay_buffers)} break
    set buffer [odb::dbInst_create $block $master delaybuf_${inst_name}_$count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [$clock_pin getNet]
    set output [odb::dbNet_create $block delaynet_${inst_name}_$count]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $clock_pin disconnect
    $clock_pin connect $output
    incr count
  }
  puts [format "4_cts: %s clock pin behind %d delay buffers, %.3f ns from its target" $inst_name $count [expr {$gap * 1e9}]]
}
if {[info exists cts(partition_delay_buffer)]} {
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] eq $partition(cell)} {
      delay_clock_pin [$inst findITerm core_clk] [expr {$register_mean - $partition(insertion_slow) * 1e-9}]
    }
  }
  global_connect
}
set removed 1
while {$removed} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]] && ![string match delaybuf* [$inst getName]]} continue
    set output_net [[$inst findITerm X] getNet]
    if {$output_net ne "NULL" && [llength [$output_net getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$output_net ne "NULL" && [llength [$output_net getITerms]] == 0 && [llength [$output_net getBTerms]] == 0} {
      odb::dbNet_destroy $output_net
    }
    set removed 1
  }
}

# Move far registers from upper tree nets to a leaf buffer
# The builder hangs some registers on nets that also drive leaf buffers. One such net
# crossed the SRAM pair to a register 400 um from its driver, whose clock slew then broke
# the 150 ps limit. repair_clock_nets fixed that wire but spread the arrivals by 0.84 ns.
if {[info exists cts(max_sink_distance)]} {
  set limit [ord::microns_to_dbu $cts(max_sink_distance)]
  set moved 0
  foreach net [[ord::get_db_block] getNets] {
    if {![string match clknet* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set buffers {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[string match clkbuf* [[$iterm getInst] getName]]} {
        lappend buffers [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
    if {![llength $buffers]} continue
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $limit} continue
      set best ""
      set best_distance 0
      foreach buffer $buffers {
        set output_net [[$buffer findITerm X] getNet]
        if {$output_net eq "NULL" || [llength [$output_net getITerms]] > 8} continue
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($x - $bx) + abs($y - $by)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $output_net
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        puts "4_cts: [[$iterm getInst] getName] hangs far from [$net getName], and no leaf buffer has room"
        continue
      }
      $iterm disconnect
      $iterm connect $best
      incr moved
      puts [format "4_cts: %s moved from %s to %s, %.1f um away" [[$iterm getInst] getName] [$net getName] \
        [$best getName] [ord::dbu_to_microns $best_distance]]
    }
  }
  puts "4_cts: $moved registers moved to leaf buffers"
}
estimate_parasitics -placement
report_clock_arrivals 4_cts_taps

# Repair setup, then hold at both corners
protect_synchronizers
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -setup_margin $cts(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin) -max_buffer_percent 20
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

report_slack 4_cts
report_hold 4_cts
report_clock_arrivals 4_cts
report_design_area
report_utilization
global_connect

save_stage 4_cts
