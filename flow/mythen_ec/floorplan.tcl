# Top floorplan

# Check the partition's outline against the floorplan
set legs [macro_instances]
set master [[lindex $legs 0] getMaster]
set size [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
if {[format "%.2f %.2f" {*}$size] ne [format "%.2f %.2f" {*}$floorplan(leg_size)]} {
  error "floorplan: the partition's abstract is $size um, the top is planned for $floorplan(leg_size) um"
}

# Place the partitions west to east along the south edge
foreach leg $legs origin $floorplan(leg_origins) orient $floorplan(leg_orients) {
  place_fixed $leg {*}$origin $orient
}

# Keep cells out of the channels, the margins and the first row above the partitions
# The free row leaves the partitions' pins to the router, and the legaliser reports a
# cell that abuts a partition with no row under it.
set strip_bottom 0
foreach leg $legs {
  set strip_bottom [expr {max($strip_bottom, [ord::dbu_to_microns [[$leg getBBox] yMax]])}]
}
set cell_bottom [expr {$strip_bottom + $floorplan(pin_clearance)}]
lassign $floorplan(die) die_x0 die_y0 die_x1 die_y1
create_blockage -region [list $die_x0 $die_y0 $die_x1 $cell_bottom]
puts [format "floorplan: strip from %.2f to %.2f um, cells from %.2f um" $strip_bottom $die_y1 $cell_bottom]

# Remove the rows below the cells
# The top's grid has no TopMetal1 straps there to feed their rails.
set block [ord::get_db_block]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < [ord::microns_to_dbu $cell_bottom]} {
    odb::dbRow_destroy $row
  }
}

# Register each leg's estimate in the strip right above the partition's estimate pins
foreach leg $legs {
  regexp {(\d+)$} [$leg getName] -> k
  set xs {}
  foreach iterm [$leg getITerms] {
    if {[string match echo_est* [[$iterm getMTerm] getName]]} {
      lappend xs [ord::dbu_to_microns [[$iterm getBBox] xCenter]]
    }
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  anchor estimate$k $x $cell_bottom $floorplan(estimate_width) \
    [registers "^g_leg\\\[$k\\\]\\.u_subtract\\.estimate"]
}

# Drive the window bus from the middle of the strip, above the channel between u_leg1 and u_leg2
# The block starts one row up, above the first row that u_leg2's estimate registers take.
# Anchored in the same row, the two overlapped, and a net between them came back from
# global route with a 0.8 pF detour round the crowded corner.
set row_height [ord::dbu_to_microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
anchor window $floorplan(clock_x) [format %.2f [expr {$cell_bottom + $row_height}]] $floorplan(window_width) [registers {^u_window\.}]

# Keep the sign stores at the west end with the echo subtraction
anchor signs {*}$floorplan(sign_anchor) [registers {^u_signs\.}]

# Place the converter pins on the west edge within the strip
set converter [lmap port [get_ports cnv_*] { get_full_name $port }]
set_io_pin_constraint -region left:[join $floorplan(converter_pins) -] -pin_names $converter

# Place the clock at the middle of the north edge and the other pins beside it
place_pin -pin_name core_clk -layer Metal4 -location [list $floorplan(clock_x) $die_y1] -pin_size {0.2 0.72} -force_to_die_boundary
set north [lmap port [all_inputs] { get_full_name $port }]
lappend north {*}[lmap port [all_outputs] { get_full_name $port }]
set north [lmap name $north { if {$name in $converter || $name eq "core_clk"} continue; set name }]
set_io_pin_constraint -region top:[join $floorplan(north_pins) -] -pin_names $north
place_pins -hor_layers Metal3 -ver_layers Metal4 -min_distance 2 -min_distance_in_tracks \
  -exclude top:[expr {$floorplan(clock_x) - $floorplan(clock_clearance)}]-[expr {$floorplan(clock_x) + $floorplan(clock_clearance)}]
