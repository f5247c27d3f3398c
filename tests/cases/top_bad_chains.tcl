# Scan chains with deliberate faults for the floorplan check
#
# Run as: openroad -no_init -exit tests/cases/top_bad_chains.tcl with SOURCE
# and TARGET naming a stitched database of either level and the damaged copy.

read_db $::env(SOURCE)
set block [ord::get_db_block]
set chains [llength [lsearch -all [lmap term [$block getBTerms] { $term getName }] scan_in*]]

# Find the scan flip-flop that a net reaches first through buffers
proc first_flop {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
    if {[$iterm isInputSignal] && [$inst findITerm X] ne "NULL"} {
      set found [first_flop [[$inst findITerm X] getNet]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

# Find the scan flip-flop that drives a net through buffers
proc last_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst findITerm SCD] ne "NULL"} {
      return $inst
    }
    return [last_flop [[$inst findITerm A] getNet]]
  }
}

# Cut chain 1 at its first flip-flop
set scan_data [first_flop [[$block findBTerm {scan_in[1]}] getNet]]
puts "top_bad_chains: cut chain 1 at [[$scan_data getInst] getName]"
$scan_data disconnect

# End the last chain on a synchronizer's first stage
set last [last_flop [[$block findBTerm "scan_out\[[expr {$chains - 1}]\]"] getNet]]
puts "top_bad_chains: renamed [$last getName] at the end of chain [expr {$chains - 1}]"
$last rename u_damaged.stage1

# Name a flip-flop inside chain 0 as a first stage whose next flip-flop on the chain is not
# the one that its Q drives, directly or through buffers
proc d_load {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm SCD] ne "NULL"} {
      return $inst
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A" && [$inst findITerm X] ne "NULL"} {
      set found [d_load [[$inst findITerm X] getNet]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}
set flop [[first_flop [[$block findBTerm {scan_in[0]}] getNet]] getInst]
while {1} {
  set next [first_flop [[$flop findITerm Q] getNet]]
  if {$next eq "NULL"} {
    error "top_bad_chains: chain 0 has no flip-flop to rename"
  }
  set next [$next getInst]
  if {[d_load [[$flop findITerm Q] getNet]] ne $next} break
  set flop $next
}
puts "top_bad_chains: renamed [$flop getName] on chain 0, followed by [$next getName]"
$flop rename u_damaged_middle.stage1

# Bypass the lockup latch in front of u_leg2 on chain 3, and clock one latch of chain 6 from reg_clk
if {[$block findInst u_leg2] ne "NULL"} {
  set latch [[[[$block findInst u_leg2] findITerm {scan_in[3]}] getNet] getITerms]
  set latch [lindex [lmap iterm $latch { if {[$iterm isOutputSignal]} { $iterm getInst } else continue }] 0]
  set data [[$latch findITerm D] getNet]
  puts "top_bad_chains: removed [$latch getName]"
  odb::dbInst_destroy $latch
  [[$block findInst u_leg2] findITerm {scan_in[3]}] connect $data

  set latch [$block findInst scan_lockup_u_leg1_6]
  puts "top_bad_chains: clocked [$latch getName] from reg_clk"
  [$latch findITerm GATE_N] connect [[$block findBTerm reg_clk] getNet]
}

# Put a delay cell between a synchronizer's first stage and its second stage's D pin, as
# hold repair did before the net was kept free of repair cells
foreach inst [$block getInsts] {
  if {![regexp {\.stage1\$} [$inst getName]]} continue
  set net [[$inst findITerm Q] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "D" || [[$iterm getInst] findITerm SCD] eq "NULL"} continue
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] damaged_delay]
    set delayed [odb::dbNet_create $block damaged_delay_net]
    $delay setLocation {*}[[$iterm getInst] getLocation]
    $delay setPlacementStatus PLACED
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $delayed
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $delayed
    puts "top_bad_chains: put [$delay getName] in front of [[$iterm getInst] getName]/D"
    break
  }
  break
}

write_db $::env(TARGET)
puts "top_bad_chains: wrote $::env(TARGET)"
