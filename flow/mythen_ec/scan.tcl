# Top scan chain stitching

set block_db [ord::get_db_block]
set chains $floorplan(scan_chains)
set port_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set lockup_latch [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_high [[ord::get_db] findMaster [lindex $kit(tie_high) 0]]
set core [$block_db getCoreArea]
set legs [macro_instances]
set core_clock [[$block_db findBTerm core_clk] getNet]

# Name the clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source NULL
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        foreach pin {CLK A} {
          set source [[$driver getInst] findITerm $pin]
          if {$source ne "NULL"} break
        }
      }
    }
    if {$source eq "NULL"} {
      return ""
    }
    set net [$source getNet]
  }
  return ""
}

# Name the port that a net reaches through buffers
proc port_behind {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    set output [[$iterm getInst] findITerm X]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A" && $output ne "NULL"} {
      return [port_behind [$output getNet]]
    }
  }
  return ""
}

# Place a new port buffer beside its pin, inside the core
proc place_port_buffer {inst bterm} {
  global core
  set pin [$bterm getBBox]
  set master [$inst getMaster]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Place a new cell centred on x in the first row above y
proc place_above {inst x y} {
  global block_db
  set best NULL
  foreach row [$block_db getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y && [$box xMin] <= $x && $x <= [$box xMax]
        && ($best eq "NULL" || [$box yMin] < [[$best getBBox] yMin])} {
      set best $row
    }
  }
  set site [[$best getSite] getWidth]
  set left [expr {($x - [[$inst getMaster] getWidth] / 2) / $site * $site}]
  $inst setOrient [$best getOrient]
  $inst setLocation $left [[$best getBBox] yMin]
  $inst setPlacementStatus PLACED
}

# Sort the scan flip-flops by the clock port behind them
set flops_by_clock [dict create core_clk {} reg_clk {}]
foreach inst [$block_db getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops_by_clock $clock]} {
    error "scan: [$inst getName] is clocked from '$clock', which is neither core_clk nor reg_clk"
  }
  dict lappend flops_by_clock $clock $entry
}
puts [format "scan: %d flip-flops on core_clk, %d on reg_clk" \
  [llength [dict get $flops_by_clock core_clk]] [llength [dict get $flops_by_clock reg_clk]]]

# Pair each synchronizer's first stage with the flip-flop that it feeds
set second_stage [dict create]
dict for {clock entries} $flops_by_clock {
  foreach entry $entries {
    set inst [lindex $entry 0]
    if {![string match *.stage1* [$inst getName]]} {
      continue
    }
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
        dict set second_stage [$inst getName] [$iterm getInst]
      }
    }
  }
}
set followers [lmap inst [dict values $second_stage] { $inst getName }]
dict for {clock entries} $flops_by_clock {
  dict set flops_by_clock $clock [lmap entry $entries {
    if {[[lindex $entry 0] getName] in $followers} continue
    set entry
  }]
}

# Order flip-flops in bands from the north edge down, turning at the end of each band
# The last band runs towards x. A band is sqrt(3 A / N) high for N flip-flops over
# area A, which balances the runs along the bands against the steps across them.
proc snake {entries x} {
  global second_stage followers block_db
  set row_height [[[lindex [$block_db getRows] 0] getSite] getHeight]
  set xs [lmap entry $entries { lindex $entry 1 }]
  set ys [lmap entry $entries { lindex $entry 2 }]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y1 [tcl::mathfunc::max {*}$ys]
  set area [expr {double($x1 - $x0 + $row_height) * ($y1 - [tcl::mathfunc::min {*}$ys] + $row_height)}]
  set height [expr {max(1, round(sqrt(3.0 * $area / [llength $entries]) / $row_height)) * $row_height}]
  set bands [dict create]
  foreach entry $entries {
    dict lappend bands [expr {($y1 - [lindex $entry 2]) / $height}] $entry
  }
  set last [tcl::mathfunc::max {*}[dict keys $bands]]
  set eastward [expr {$x > ($x0 + $x1) / 2}]
  set order {}
  foreach band [lsort -integer [dict keys $bands]] {
    set direction [expr {($last - $band) % 2 == 0 ? $eastward : !$eastward}]
    foreach entry [lsort -integer [expr {$direction ? "-increasing" : "-decreasing"}] -index 1 [dict get $bands $band]] {
      set inst [lindex $entry 0]
      lappend order $inst
      if {[dict exists $second_stage [$inst getName]]} {
        lappend order [dict get $second_stage [$inst getName]]
      }
    }
  }

  # Keep a synchronizer off the end of the chain
  if {[llength $order] > 2 && [[lindex $order end] getName] in $followers} {
    set order [concat [lrange $order 0 end-3] [lrange $order end-1 end] [list [lindex $order end-2]]]
  }
  return $order
}

# Cut the core_clk flip-flops into upright strips of equal count, one for each chain
# Each chain starts at the north edge and ends beside the scan inputs of u_leg0.
set target [[[lindex $legs 0] findITerm {scan_in[0]}] getBBox]
set entries [lsort -integer -index 1 [dict get $flops_by_clock core_clk]]
set count [llength $entries]
set orders {}
for {set k 0} {$k < $chains - 1} {incr k} {
  set strip [lrange $entries [expr {$k * $count / ($chains - 1)}] [expr {($k + 1) * $count / ($chains - 1) - 1}]]
  lappend orders [snake $strip [$target xCenter]]
}

# Put every reg_clk flip-flop on the last chain, which ends at its scan_out pin
set target [[$block_db findBTerm "scan_out\[[expr {$chains - 1}]\]"] getBBox]
lappend orders [snake [dict get $flops_by_clock reg_clk] [$target xCenter]]

# Buffer scan_en beside its pin
set enable_port [$block_db findBTerm scan_en]
set enable_net [odb::dbNet_create $block_db scan_en_buffered]
set enable_buffer [odb::dbInst_create $block_db $port_buffer scan_en_buffer]
[$enable_buffer findITerm A] connect [$enable_port getNet]
[$enable_buffer findITerm X] connect $enable_net
place_port_buffer $enable_buffer $enable_port

# Build the scan enable tree, eight loads to a buffer
# The resizer keeps its list of drivers from global placement and misses the
# nets added here, so the tree is built by hand. Loads are grouped in chain
# order, which keeps each group close together. The partitions keep their
# scan_en pins on the port.
set loads [lmap inst [concat {*}$orders] { $inst findITerm SCE }]
set level 0
while {[llength $loads] > 8} {
  set drivers {}
  for {set i 0} {$i < [llength $loads]} {incr i 8} {
    set group [lrange $loads $i [expr {$i + 7}]]
    set name scan_en_${level}_[expr {$i / 8}]
    set net [odb::dbNet_create $block_db $name]
    set buffer [odb::dbInst_create $block_db $port_buffer ${name}_buffer]
    [$buffer findITerm X] connect $net
    set x 0
    set y 0
    foreach iterm $group {
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend drivers [$buffer findITerm A]
  }
  set loads $drivers
  incr level
}
foreach iterm $loads {
  $iterm connect $enable_net
}

# Tie the lockup latches' resets inactive, one tie cell beside each partition's scan inputs
set ties [dict create]
foreach leg $legs {
  set pin [[$leg findITerm {scan_in[0]}] getBBox]
  set tie [odb::dbInst_create $block_db $tie_high scan_lockup_tie_[$leg getName]]
  # A net takes another name than its driver: Verilog keeps one name space for both
  set net [odb::dbNet_create $block_db scan_lockup_tie_[$leg getName]_hi]
  [$tie findITerm [lindex $kit(tie_high) 1]] connect $net
  place_above $tie [$pin xCenter] [$pin yMax]
  dict set ties [$leg getName] $net
}

# Stitch each chain from its scan_in buffer to its scan_out pin
for {set k 0} {$k < $chains} {incr k} {
  set order [lindex $orders $k]

  # Take the buffer that buffer_ports put on scan_in back to its pin, or add one
  # Global placement drew that buffer towards u_leg0, its only load until now.
  set in_port [$block_db findBTerm "scan_in\[$k\]"]
  set previous NULL
  foreach iterm [[$in_port getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "A" && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set previous [[[$iterm getInst] findITerm X] getNet]
      place_port_buffer [$iterm getInst] $in_port
    }
  }
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block_db scan_in_${k}_buffered]
    set buffer [odb::dbInst_create $block_db $port_buffer scan_in_${k}_buffer]
    [$buffer findITerm A] connect [$in_port getNet]
    [$buffer findITerm X] connect $previous
    place_port_buffer $buffer $in_port
  }
  set segments [list "scan_in\[$k\]"]

  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block_db [$inst getName]_scan]
      [$inst findITerm Q] connect $previous
    }
  }
  lappend segments "[llength $order] flip-flops from [[lindex $order 0] getName] to [[lindex $order end] getName]"

  # End the register clock chain on its own pin, in place of the tie cell
  if {$k == $chains - 1} {
    set out_port [$block_db findBTerm "scan_out\[$k\]"]
    set out_net [$out_port getNet]
    foreach iterm [$out_net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq [lindex $kit(tie_low) 0]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    set buffer [odb::dbInst_create $block_db $port_buffer scan_out_${k}_buffer]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    place_port_buffer $buffer $out_port
    lappend segments "scan_out\[$k\]"
    puts "scan: chain $k: [join $segments {, }]"
    continue
  }

  # Run the chain through chain k of each partition, with a lockup latch in front of each
  # The latch is open while core_clk is low, so the bit launched at a rising edge is held
  # through the next high phase. Clock skew between the top and a partition, or between two
  # partitions, then eats into half a period of hold margin instead of none.
  foreach leg $legs {
    set scan_in [$leg findITerm "scan_in\[$k\]"]
    set name scan_lockup_[$leg getName]_$k
    set latch [odb::dbInst_create $block_db $lockup_latch $name]
    set net [odb::dbNet_create $block_db ${name}_q]
    [$latch findITerm D] connect $previous
    [$latch findITerm GATE_N] connect $core_clock
    [$latch findITerm RESET_B] connect [dict get $ties [$leg getName]]
    [$latch findITerm Q] connect $net
    $scan_in connect $net
    set pin [$scan_in getBBox]
    place_above $latch [$pin xCenter] [$pin yMax]
    set previous [[$leg findITerm "scan_out\[$k\]"] getNet]
    lappend segments $name [$leg getName]
  }
  set out_port [port_behind $previous]
  if {$out_port ne "scan_out\[$k\]"} {
    error "scan: chain $k leaves [[lindex $legs end] getName] towards '$out_port', not scan_out\[$k\]"
  }
  lappend segments $out_port
  puts "scan: chain $k: [join $segments {, }]"
}

# Report where each synchronizer sits
foreach name [dict keys $second_stage] {
  for {set k 0} {$k < $chains} {incr k} {
    set names [lmap inst [lindex $orders $k] { $inst getName }]
    set position [lsearch -exact $names $name]
    if {$position >= 0} {
      puts [format "scan: chain %d holds %s at %d and its second stage at %d" $k $name $position \
        [lsearch -exact $names [[dict get $second_stage $name] getName]]]
    }
  }
}
