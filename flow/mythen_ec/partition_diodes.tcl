# Antenna diodes at the partition edges, sourced by the global routing stage
#
# The partition's abstract carries no antenna values. The top's antenna checker therefore
# sees no gate behind a partition input and no diffusion behind a partition output, while
# the assembled layout has both. A net that crosses the edge can then break the antenna
# rule in the GDS although check_antennas passes at both levels. One diode sits beside
# each partition input pin on the top's net, and one beside each top gate input that a
# partition output drives. The detailed placer then legalizes them.

set diode_master [[ord::get_db] findMaster $route(partition_diode)]
if {$diode_master eq "NULL"} {
  error "partition_diodes: no master $route(partition_diode)"
}
set diode_pin [lindex [lmap mterm [$diode_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set mterm
}] 0]

set block [ord::get_db_block]
set count(input) 0
set count(output) 0

proc place_diode {block master pin net x y tag} {
  set name "partition_diode_${tag}"
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm [$pin getName]] connect $net
}

set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition(cell)} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    # The partition's clock pin is driven by the top's tree, whose buffers carry diffusion
    if {[$mterm getName] eq "core_clk"} continue
    if {[$mterm getIoType] eq "INPUT"} {
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} { error "partition_diodes: no shape for [$inst getName]/[$mterm getName]" }
      place_diode $block $diode_master $diode_pin $net $x $y [incr index]
      incr count(input)
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      foreach load [$net getITerms] {
        if {[$load getInst] eq $inst || ![$load isInputSignal]} continue
        lassign [$load getAvgXY] ok x y
        if {!$ok} { error "partition_diodes: no shape for [[$load getInst] getName]/[[$load getMTerm] getName]" }
        place_diode $block $diode_master $diode_pin $net $x $y [incr index]
        incr count(output)
      }
    }
  }
}

detailed_placement
check_placement -verbose
global_connect
puts "partition_diodes: $count(input) diodes at partition inputs, $count(output) at gates that partitions drive"
