# Flow procedures

source flow/lib/kit.tcl
set block $::env(BLOCK)
source flow/$block/setup.tcl
set output build/$block
file mkdir $output/reports
set_thread_count $::env(NUM_THREADS)

# Read the physical views
proc read_lefs {} {
  global kit synth partition
  read_lef $kit(tech_lef)
  read_lef $kit(cell_lef)
  foreach macro $synth(macros) {
    read_lef $kit(platform)/lef/$macro.lef
  }
  if {[array exists partition]} {
    read_lef $partition(lef)
  }
}

# Copy a macro's Liberty to build/flow_kit with its output capacitance limits in picofarads.
# The kit's SRAM views give 6.4e-14 pF, which is 64 fF written in farads, and the resizer
# stops on a limit that no net can meet.
proc macro_library {file} {
  set copy build/flow_kit/[file tail $file]
  set handle [open $file]
  set text [read $handle]
  close $handle
  set fixed {}
  foreach line [split $text \n] {
    if {[regexp {^(\s*max_capacitance\s*:\s*)"?([-+.0-9eE]+)"?(\s*;.*)$} $line -> head value tail] && $value < 1e-6} {
      set line "$head[format %g [expr {$value * 1e12}]]$tail"
    }
    lappend fixed $line
  }
  file mkdir build/flow_kit
  set temporary $copy.[pid]
  set handle [open $temporary w]
  puts -nonewline $handle [join $fixed \n]
  close $handle
  file rename -force $temporary $copy
  return $copy
}

# Read Liberty for every corner
proc read_libraries {} {
  global kit synth partition
  define_corners {*}$kit(corners)
  foreach corner $kit(corners) {
    read_liberty -corner $corner $kit(cell_lib,$corner)
    foreach macro $synth(macros) {
      read_liberty -corner $corner [macro_library $kit(platform)/lib/${macro}_$kit(macro_lib,$corner).lib]
    }
    if {[array exists partition]} {
      read_liberty -corner $corner $partition(lib,$corner)
    }
  }
}

# Read the constraints and the wire model
proc read_timing {} {
  global flow kit
  read_sdc $flow(sdc)
  read_wire_model
}

# Set each corner's wire model from the platform's, with the kit's corrections
proc read_wire_model {} {
  global kit
  set handle [open $kit(rc)]
  set text [read $handle]
  close $handle
  foreach corner $kit(corners) {
    set scale [dict get $kit(rc_scale) $corner]
    set layers 0
    foreach line [split $text \n] {
      if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> layer resistance capacitance]} {
        if {[dict exists $kit(rc_capacitance) $layer]} {
          set capacitance [dict get $kit(rc_capacitance) $layer]
        }
        set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        incr layers
      } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> kind resistance capacitance]} {
        set_wire_rc -corner $corner $kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
      } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> via resistance]} {
        set_layer_rc -corner $corner -via $via -resistance $resistance
      } elseif {[regexp {^\s*(set_|source)} $line]} {
        error "read_wire_model: line not understood in $kit(rc): $line"
      }
    }
    if {$layers < 5} {
      error "read_wire_model: $layers layers in $kit(rc), five expected"
    }
  }
}

# Set the slew limit of a level's repairs, where its setup gives flow(max_transition) in ns
# The limit is the flow's only: the final stage's SDC and sign-off keep the Liberty limits.
proc set_repair_slew_limit {} {
  global flow
  if {[info exists flow(max_transition)]} {
    set_max_transition $flow(max_transition) [current_design]
    puts "repair slew limit: $flow(max_transition) ns"
  }
}

# Open the database that an earlier stage wrote
proc open_stage {name} {
  global output
  read_libraries
  read_db $output/$name.odb
  read_timing
}

proc save_stage {name} {
  global output
  write_db $output/$name.odb
  puts "$name: wrote $output/$name.odb"
}

# Set the routing layers and the global router's capacity
proc set_routing {} {
  global route place
  set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
  foreach {layer adjustment} $place(routing_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Report setup slack at the slow corner from placement parasitics
proc report_slack {stage {parasitics placement}} {
  global output
  if {$parasitics ne "current"} {
    estimate_parasitics -$parasitics
  }
  set scene [sta::find_scene slow]
  set wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
  puts [format "%s: slow corner WNS %.3f ns, TNS %.3f ns" $stage $wns $tns]
  report_checks -scenes slow -path_delay max -group_path_count 20 -format end > $output/reports/${stage}_endpoints.rpt
  report_checks -scenes slow -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > $output/reports/${stage}_paths.rpt
}

# Place a macro instance with its lower left corner at x y, in microns
proc place_fixed {inst x y orient} {
  set name [$inst getName]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s: %s at %.2f %.2f to %.2f %.2f" $name $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Report placed standard-cell area over row area, for the core and for each SRAM region
proc report_utilization {} {
  global floorplan
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set regions [dict create core [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
    ord::dbu_to_microns $value
  }]]
  if {[info exists floorplan(sram_halo)]} {
    set regions [dict merge $regions [sram_regions]]
  }
  dict for {name box} $regions {
    lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
    set rows 0.0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set dx [expr {min($x1, [$row_box xMax]) - max($x0, [$row_box xMin])}]
      set dy [expr {min($y1, [$row_box yMax]) - max($y0, [$row_box yMin])}]
      if {$dx > 0 && $dy > 0} { set rows [expr {$rows + double($dx) * $dy}] }
    }
    set cells 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isFiller]} continue
      lassign [$inst getLocation] x y
      set cx [expr {$x + [$master getWidth] / 2}]
      set cy [expr {$y + [$master getHeight] / 2}]
      if {$cx < $x0 || $cx >= $x1 || $cy < $y0 || $cy >= $y1} continue
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
    set scale [expr {1.0 / [$block getDbUnitsPerMicron] / [$block getDbUnitsPerMicron]}]
    puts [format "utilization %-8s %6.1f%%  cells %9.0f um2  rows %9.0f um2" $name \
      [expr {$rows > 0 ? 100.0 * $cells / $rows : 0}] [expr {$cells * $scale}] [expr {$rows * $scale}]]
  }
}

# Logic regions beside the placed SRAMs, as a dict of name and box in microns
# An SRAM in R90 faces east and one in R270 faces west. Two SRAMs that face each other
# share the column between them, and each one takes the half at its own pins. The band
# runs the full width above the SRAMs and their halos.
proc sram_regions {} {
  global floorplan
  set halo $floorplan(sram_halo)
  set core [[ord::get_db_block] getCoreArea]
  set core_x0 [ord::dbu_to_microns [$core xMin]]
  set core_y0 [ord::dbu_to_microns [$core yMin]]
  set core_x1 [ord::dbu_to_microns [$core xMax]]
  set core_y1 [ord::dbu_to_microns [$core yMax]]
  set boxes {}
  foreach sram [macro_instances] {
    set box [$sram getBBox]
    lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
      [ord::dbu_to_microns [$box yMax]] [$sram getOrient]]
  }
  set boxes [lsort -real -index 0 $boxes]
  set band_y $core_y0
  set regions {}
  for {set s 0} {$s < [llength $boxes]} {incr s} {
    lassign [lindex $boxes $s] x0 x1 top orient
    set band_y [expr {max($band_y, $top + $halo)}]
    set previous [lindex $boxes [expr {$s - 1}]]
    set next [lindex $boxes [expr {$s + 1}]]
    if {$orient eq "R90"} {
      set left [expr {$x1 + $halo}]
      set right $core_x1
      if {[lindex $next 3] eq "R270"} {
        set right [expr {($left + [lindex $next 0] - $halo) / 2}]
      }
    } else {
      set right [expr {$x0 - $halo}]
      set left $core_x0
      if {$s > 0 && [lindex $previous 3] eq "R90"} {
        set left [expr {($right + [lindex $previous 1] + $halo) / 2}]
      }
    }
    dict set regions column_$s [list $left $core_y0 $right [expr {$top + $halo}]]
  }
  dict set regions band [list $core_x0 $band_y $core_x1 $core_y1]
  return $regions
}

# Macro instances of the block, sorted by name
proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

# Move every cell on the pins of one SRAM level with its pins, at the edge of the halo
# Global placement takes a pin of a turned macro at its unturned offset from the macro's
# corner, so it drags these cells towards the south edge and, for SRAMs right of the
# middle, across the other SRAMs into the far column. The lane logic follows them, and
# its SRAM nets then cross the SRAMs on Metal5. Nets on several SRAMs are left alone.
proc hold_sram_cells {status} {
  global floorplan
  set block [ord::get_db_block]
  set core_y0 [ord::dbu_to_microns [[$block getCoreArea] yMin]]
  set row_orient {}
  foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
  }
  set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
  set held 0
  foreach sram [macro_instances] {
    set facing_east [expr {[$sram getOrient] eq "R90"}]
    set box [$sram getBBox]
    set edge [expr {$facing_east ? [ord::dbu_to_microns [$box xMax]] + $floorplan(sram_halo) \
      : [ord::dbu_to_microns [$box xMin]] - $floorplan(sram_halo)}]

    # Collect the pin heights of each cell
    set pin_y {}
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set insts [lsort -unique [lmap other [$net getITerms] { $other getInst }]]
      set macro_count 0
      foreach inst $insts {
        if {[[$inst getMaster] isBlock]} {
          incr macro_count
        }
      }
      if {$macro_count > 1} continue
      foreach inst $insts {
        if {![[$inst getMaster] isBlock]} {
          dict lappend pin_y $inst [ord::dbu_to_microns [[$iterm getBBox] yCenter]]
        }
      }
    }

    # Fill each row outwards from the halo
    set row_fill {}
    dict for {inst ys} $pin_y {
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set bottom [ord::microns_to_dbu [expr {$core_y0 + floor(($y - $core_y0) / $row_height) * $row_height}]]
      set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
      set used [expr {[dict exists $row_fill $bottom] ? [dict get $row_fill $bottom] : 0.0}]
      set x [expr {$facing_east ? 0.48 * ceil(($edge + $used) / 0.48) : 0.48 * floor(($edge - $used - $width) / 0.48)}]
      dict set row_fill $bottom [expr {$used + $width}]
      $inst setPlacementStatus PLACED
      $inst setOrient [dict get $row_orient $bottom]
      $inst setLocation [ord::microns_to_dbu $x] $bottom
      $inst setPlacementStatus $status
      incr held
    }
  }
  puts "[file rootname [file tail [info script]]]: $held cells moved beside their SRAM pins"
}

# Find the registers of a unit by the names that synthesis kept
proc registers {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Keep the net from each synchronizer's first stage to its second free of repair cells
# Hold repair had put two delay cells, 0.24 ns each at the fast corner, between the stages of
# the top's request synchronizer, on a 0.13 ns clock skew between two leaves of the tree,
# which took 0.64 ns of the slow corner's 7.27 ns from the first stage's resolution time
# (runs/synchronizer.rst). The net is marked do-not-touch in the database, so that every
# later stage keeps it.
proc protect_synchronizers {} {
  set protected {}
  foreach inst [registers {\.stage1\$}] {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      error "protect_synchronizers: [$inst getName] drives no net"
    }
    $net setDoNotTouch 1
    lappend protected [$net getName]
  }
  if {![llength $protected]} {
    error "protect_synchronizers: no synchronizer first stage found"
  }
  puts "protect_synchronizers: [llength $protected] nets kept free of repair cells: [join $protected {, }]"
}

# Set registers side by side in rows of the given width, centred on x from y upwards, and hold
# them through global placement
# The placer has no working guide region beside a macro: with one it counts the macro's area
# into the region and diverges. The registers are released again before legalisation.
proc anchor {name x y width members} {
  set block [ord::get_db_block]
  set orients {}
  foreach row [$block getRows] {
    dict set orients [[$row getBBox] yMin] [$row getOrient]
  }
  set site [ord::microns_to_dbu 0.48]
  set row_left [expr {[ord::microns_to_dbu [expr {$x - $width / 2.0}]] / $site * $site}]
  set row_right [expr {$row_left + [ord::microns_to_dbu $width]}]
  set left $row_left
  set bottom [ord::microns_to_dbu $y]
  foreach inst $members {
    set master [$inst getMaster]
    if {$left + [$master getWidth] > $row_right} {
      set left $row_left
      incr bottom [$master getHeight]
    }
    $inst setOrient [dict get $orients $bottom]
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    incr left [$master getWidth]
  }
  puts [format "floorplan: %s holds %d registers from %.2f %.2f" $name [llength $members] $x $y]
}

# Report hold slack at both corners
proc report_hold {stage} {
  global output kit
  foreach corner $kit(corners) {
    set scene [sta::find_scene $corner]
    set wns [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    puts [format "%s: %s corner hold WNS %.3f ns, TNS %.3f ns" $stage $corner $wns $tns]
  }
  report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > $output/reports/${stage}_hold.rpt
}

# Report the spread of register clock arrivals and each macro's clock pin against their mean
proc report_clock_arrivals {stage} {
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure [get_name $clock]] name pins means
    dict for {corner mean} $means {
      set times {}
      dict for {pin corners} $pins {
        if {[dict exists $corners $corner]} { lappend times [dict get $corners $corner] }
      }
      puts [format "%s: %s %s registers %d, clock arrival %.3f to %.3f ns, mean %.3f ns" $stage $name $corner \
        [llength $times] [sta::time_sta_ui [tcl::mathfunc::min {*}$times]] \
        [sta::time_sta_ui [tcl::mathfunc::max {*}$times]] [sta::time_sta_ui $mean]]
      foreach inst [macro_instances] {
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getName] ni {A_CLK core_clk reg_clk}} continue
          set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
          if {$pin eq ""} continue
          set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
          if {[dict exists $found $name $corner]} {
            puts [format "%s: %s %s %s at %.3f ns, %+.3f ns from the mean" $stage $name $corner [get_full_name $pin] \
              [sta::time_sta_ui [dict get $found $name $corner]] [sta::time_sta_ui [expr {[dict get $found $name $corner] - $mean}]]]
          }
        }
      }
    }
  }
}

# Record every cell's master and place
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Legalise the cells that are new or changed since the places were recorded
# Every other cell is locked for the placer, so that legalisation moves no routed neighbour.
proc legalise_changes {block places} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isFixed] || ![dict exists $places $name]} continue
    if {[dict get $places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
    lappend locked $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach {inst status} $locked {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}
