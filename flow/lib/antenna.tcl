# Antenna diodes beside gates, for the global and detailed routing stages
#
# OpenROAD's checker reads some nets below the kit's deck: a top's window-register nets at
# 199.95 on Metal4 where the deck, with a diode counted only on the layers that join it,
# read 200.9, and an SRAM address pin at 149.2 where the deck read 211.2, since the SRAM's
# LEF gives a larger gate area than its layout (runs/antenna.rst). The checker's repair
# acts only on violations, so gates near the limit get a diode here, with one margin for
# cell pins and a wider one for macro pins.

# Find the gate pins whose ratio on any layer comes within a margin of its limit
# Reads check_antennas's verbose report of every net. Returns a list of net and pin pairs.
proc near_antenna_gates {report margin macro_margin} {
  check_antennas -verbose -report_file $report
  set handle [open $report]
  set near {}
  set seen [dict create]
  set net ""
  set pin ""
  set ratio ""
  set lines 0
  set limits 0
  while {[gets $handle line] >= 0} {
    incr lines
    if {[regexp {^Net: (\S+)$} $line -> net]} {
      set pin ""
    } elseif {[regexp {^  Pin:\s+(\S+) \((\S+)\)$} $line -> pin master]} {
      set block_pin [[[ord::get_db] findMaster $master] isBlock]
    } elseif {[regexp {area ratio:\s+([-0-9.eE+]+)$} $line -> ratio]} {
    } elseif {[regexp {^\s+Required ratio:\s+([-0-9.eE+]+) \(} $line -> required]} {
      incr limits
      if {$pin eq "" || $ratio eq ""} {
        close $handle
        error "antenna: line $lines of $report has a limit without a pin and ratio"
      }
      set share [expr {$block_pin ? $macro_margin : $margin}]
      if {$required > 0 && $ratio > $required * (1.0 - $share / 100.0)} {
        if {![dict exists $seen "$net $pin"]} {
          dict set seen "$net $pin" 1
          lappend near [list $net $pin]
        }
      }
      set ratio ""
    } elseif {[regexp {^\s+Layer: } $line] || [string trim $line] eq ""} {
    } elseif {[regexp {^\[|^(Found|Total|Number)} $line]} {
    } else {
      close $handle
      error "antenna: line $lines of $report is not understood: $line"
    }
  }
  close $handle
  if {$lines == 0 || $limits == 0} {
    error "antenna: $report holds no ratios"
  }
  return $near
}

# Place a diode at each listed gate pin, on the pin's net
# The cells are left unplaced for the caller's legalisation. Returns the nets.
proc place_gate_diodes {gates master_name tag} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "antenna: no master $master_name"
  }
  set diode_pin ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set diode_pin [$mterm getName]
    }
  }
  set nets {}
  set index 0
  foreach gate $gates {
    lassign $gate net_name pin_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "antenna: no net $net_name"
    }
    set found ""
    foreach iterm [$net getITerms] {
      if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" eq $pin_name} {
        set found $iterm
      }
    }
    if {$found eq ""} {
      error "antenna: no pin $pin_name on net $net_name"
    }
    lassign [$found getAvgXY] ok x y
    if {!$ok} {
      error "antenna: no shape for $pin_name"
    }
    while {[$block findInst "${tag}_[incr index]"] ne "NULL"} {}
    set inst [odb::dbInst_create $block $master "${tag}_$index"]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm $diode_pin] connect $net
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

# One round on the detailed routes: diodes at the gates near the limit, then route again
# Only the new diodes move; the nets that gain one are routed again from new guides.
# Returns the number of gates that got a diode.
proc antenna_margin_round {round} {
  global route droute output
  set gates [near_antenna_gates $output/reports/5_route_antenna_margin_$round.rpt \
    $route(antenna_margin) $route(macro_antenna_margin)]
  puts "5_route: margin round $round, [llength $gates] gate pins within $route(antenna_margin)% of their limit ($route(macro_antenna_margin)% at macros)"
  foreach gate $gates {
    puts "5_route: margin round $round, diode for [lindex $gate 1] on net [lindex $gate 0]"
  }
  if {![llength $gates]} {
    return 0
  }
  set block [ord::get_db_block]
  remove_fillers
  set places [cell_places $block]
  global_route -start_incremental
  set nets [place_gate_diodes $gates $route(diode) antenna_margin_r$round]
  legalise_changes $block $places
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
  filler_placement $route(fill_cells)
  global_connect
  detailed_route -output_drc $output/reports/5_route_drc.rpt -droute_end_iter $droute(iterations) -verbose 1
  return [llength $gates]
}
