# Top power grid

# Join cell and partition supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and TopMetal1 straps in the strip, TopMetal2 straps across the whole die
# The TopMetal2 straps reach both die edges, where the chip grid feeds them.
define_pdn_grid -name core -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn(strip_width) -pitch $pdn(strip_pitch) \
  -offset $pdn(strip_offset) -spacing $pdn(strip_spacing)
add_pdn_stripe -grid core -layer TopMetal2 -width $pdn(top_width) -pitch $pdn(top_pitch) \
  -offset $pdn(top_offset) -spacing $pdn(top_spacing) -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Drop the TopMetal2 straps onto each partition's TopMetal1 supply pins
define_pdn_grid -macro -name partition -cells $partition(cell)
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# Check that every cell and partition supply reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# Clear the way out of the partitions' pins
# Each partition pin lies on its north edge and leaves on Metal4 to the north. Where a
# TopMetal1 strap's stack to the strip's first rail stands right above a pin, the detailed
# router finds no access point for it (DRT-0073). Those stacks go; the strap still meets
# the rail of every later row.
set block [ord::get_db_block]
set clearance [ord::microns_to_dbu $pdn(pin_clearance)]
set reach [ord::microns_to_dbu $pdn(pin_reach)]
set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition(cell)} continue
  set edge [[$inst getBBox] yMax]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {[$box yMax] == $edge} {
      lappend pins [list [$box xMin] [$box xMax] $edge]
    }
  }
}
set doomed {}
foreach netname {VDD VSS} {
  foreach swire [[$block findNet $netname] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] in {Metal1 TopMetal1 TopMetal2}} continue
      foreach pin $pins {
        lassign $pin x0 x1 edge
        if {[$sbox xMax] + $clearance > $x0 && [$sbox xMin] - $clearance < $x1
            && [$sbox yMin] >= $edge && [$sbox yMin] < $edge + $reach} {
          lappend doomed $sbox
          break
        }
      }
    }
  }
}
foreach sbox $doomed {
  odb::dbSBox_destroy $sbox
}
puts "pdn: [llength $pins] partition pins on north edges, [llength $doomed] stack shapes above them removed"
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
