# Partition views

source flow/lib/common.tcl
set view $::env(VIEW)
set source $::env(VIEW_SOURCE)
set views $output/views
file mkdir $views
puts "views: $view view of $block from $source"

# Open a column in the Metal4 obstruction above each signal pin
# The bloated obstruction covers the pins, which lie on Metal4 at the north edge. The
# detailed router then found no access point for the first signal pin of the abstract
# (DRT-0073 on scan_out[0], and on scan_out[1] once that pin came first), whichever pin
# it was. Above the pins' lower edge, the obstruction now leaves each pin's track free,
# with room for the wire's spacing on both sides; the neighbouring tracks stay blocked,
# and every other layer stays obstructed over the whole outline.
proc open_pin_columns {file} {
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  # Collect the signal pins' rectangles and find the Metal4 obstruction
  set pins {}
  set pin ""
  set layer ""
  set in_obs 0
  set obs_line -1
  set index 0
  foreach line $lines {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
      set signal 1
    } elseif {$pin ne "" && [regexp {^\s+USE (POWER|GROUND) ;} $line]} {
      set signal 0
    } elseif {$pin ne "" && [regexp "^  END [string map {[ \\[ ] \\]} $pin]\$" $line]} {
      set pin ""
    } elseif {[regexp {^\s+LAYER (\S+)} $line -> layer]} {
    } elseif {$pin ne "" && $signal && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      if {$layer ne "Metal4"} {
        error "views: pin $pin lies on $layer, but only Metal4 pins get a column"
      }
      lappend pins [list $x0 $y0 $x1 $y1]
    } elseif {$line eq "  OBS"} {
      set in_obs 1
    } elseif {$in_obs && $layer eq "Metal4" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> ox0 oy0 ox1 oy1]} {
      if {$obs_line >= 0} {
        error "views: more than one Metal4 obstruction in $file"
      }
      set obs_line $index
    }
    incr index
  }
  if {![llength $pins]} {
    error "views: no signal pin found in $file"
  }
  if {$obs_line < 0} {
    error "views: no Metal4 obstruction in $file"
  }
  # Split the obstruction above the pins' lower edge into pieces between the pin tracks
  set clearance 0.25
  set bottom [tcl::mathfunc::min {*}[lmap pin $pins { lindex $pin 1 }]]
  set rects [list [format "     RECT  %s %s %s %.2f ;" $ox0 $oy0 $ox1 $bottom]]
  set x $ox0
  foreach pin [lsort -real -index 0 $pins] {
    lassign $pin x0 y0 x1 y1
    if {$x0 - $clearance > $x} {
      lappend rects [format "     RECT  %.2f %.2f %.2f %s ;" $x $bottom [expr {$x0 - $clearance}] $oy1]
    }
    set x [expr {$x1 + $clearance}]
  }
  lappend rects [format "     RECT  %.2f %.2f %s %s ;" $x $bottom $ox1 $oy1]
  set lines [lreplace $lines $obs_line $obs_line {*}$rects]
  set handle [open $file w]
  puts -nonewline $handle [join $lines \n]
  close $handle
  puts "views: opened [llength $pins] pin columns in the Metal4 obstruction"
}

# Write the abstract
# Every layer that the partition uses is obstructed over its whole outline, so that the
# top routes only to the pins and never across the partition.
if {$view eq "lef"} {
  read_db $source
  write_abstract_lef -bloat_occupied_layers $views/$block.lef
  if {$block eq "mythen_leg"} {
    open_pin_columns $views/$block.lef
  }
  puts "views: wrote $views/$block.lef"
  exit
}

# Find the stage of the database
if {![regexp {^([0-9])_} [file tail $source] -> stage]} {
  error "views: $source is not the database of a numbered stage"
}

# Refuse an unplaced database, from which the model took a clock tree delay of 6.8 ns
if {$stage < 3} {
  error "views: timing views need a placed database, not $source"
}

# Load one corner only
# With several corners loaded, write_timing_model gives every view the slow corner's
# clock-to-output, which would hide hold misses at the top.
set kit(cell_lib,typ) $kit(platform)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set kit(macro_lib,typ) typ_1p20V_25C
set kit(corners) [list $view]
read_libraries
read_db $source

# Read the constraints without a driving cell on the clock port
# write_timing_model counts that cell into every arc from the clock, while the top drives
# the pin from its own tree. The partition's SDC keeps the cell, which sign-off needs.
rename set_driving_cell set_driving_cell_on_all
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend clock_ports [get_full_name $pin]
    }
  }
  set ports [lmap port [lindex $args end] {
    if {[get_full_name $port] in $clock_ports} continue
    set port
  }]
  set_driving_cell_on_all {*}[lrange $args 0 end-1] $ports
}

# Read the constraints, with the tree's latency once it exists
if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_timing
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

# Take parasitics from the routing where it exists, scaled to the corner as sign-off does
# The timing engine reads extracted parasitics only from SPEF. Without read_spef, the views
# had no wire delay, and the top's tree, balanced to their mean arrival, put the partition's
# registers 0.6 ns after its own at the slow corner.
if {$stage >= 5} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit(platform)/IHP_rcx_patterns.rules
  set scale [dict get $kit(rc_scale) $view]
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  write_spef $views/${block}_$view.spef
  read_spef $views/${block}_$view.spef
} else {
  estimate_parasitics -placement
}

# Record the mean clock arrival at the registers, which the top's tree allows for
if {$stage >= 4} {
  set handle [open $views/${block}_$view.latency w]
  puts $handle [format %.4f [mean_clock_arrival core_clk]]
  close $handle
  puts "views: mean clock arrival [format %.3f [mean_clock_arrival core_clk]] ns"
}

write_timing_model -library_name ${block}_$view -cell_name $block $views/${block}_$view.lib
puts "views: wrote $views/${block}_$view.lib"
