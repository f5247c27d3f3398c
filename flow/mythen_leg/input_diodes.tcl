# Antenna diodes at the partition's inputs, sourced by the global routing stage
#
# At the top, a partition input's net runs on the top's metal into the pin on Metal4, and
# the kit's deck holds the partition's gate behind the pin to the limit on every layer that
# joins them. The top's diode beside the pin may join the net only on a higher layer:
# the first build with the top's margin repair held a gate behind coef_wdata of u_leg2 at
# 218.2 on Metal4 and above (runs/antenna.rst). One diode beside each gate that an input
# drives inside the partition joins it on the lowest metal, whatever the top's route.
# The clock input is left out, since the top drives it from its tree.

source flow/lib/antenna.tcl
set block [ord::get_db_block]
set gates {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] eq "core_clk"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend gates [list [$net getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
place_gate_diodes $gates $route(diode) input_diode
detailed_placement
check_placement -verbose
global_connect
puts "input_diodes: [llength $gates] diodes at the gates behind the partition's inputs"
