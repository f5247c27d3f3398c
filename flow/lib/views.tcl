# Partition views

source flow/lib/common.tcl
set view $::env(VIEW)
set source $::env(VIEW_SOURCE)
set views $output/views
file mkdir $views
puts "views: $view view of $block from $source"

# Write the abstract
# Every layer that the partition uses is obstructed over its whole outline, so that the
# top routes only to the pins and never across the partition.
if {$view eq "lef"} {
  read_db $source
  write_abstract_lef -bloat_occupied_layers $views/$block.lef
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

# Take parasitics from the routing where it exists
if {$stage >= 5} {
  extract_parasitics -ext_model_file $kit(platform)/IHP_rcx_patterns.rules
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
