# Synchronizer resolution slacks

# Read the level as the sign-off run timed it at the slow corner
set timing $::env(SYNC_RUN)/timing/func/slow_1p08V_125C
set handle [open $timing/sta.tcl]
set preamble [read $handle]
close $handle
namespace eval ::so {}
foreach name {odb libs spef sdc} {
  if {![regexp -line "^set ::so::$name .*$" $preamble line]} {
    error "sync_slack: no ::so::$name in $timing/sta.tcl"
  }
  eval $line
  set $name [set ::so::$name]
}
foreach lib $libs { read_liberty $lib }
read_db $odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach file $sdc { read_sdc $file }
set_propagated_clock [all_clocks]

# Report each first stage's path to its second stage
set found 0
foreach inst [get_cells -hierarchical *stage1*] {
  set name [get_full_name $inst]
  if {![regexp {\$_[A-Z0-9_]*_$} $name]} continue
  regsub {\.stage1.*$} $name {} sync
  set paths [find_timing_paths -from $inst -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    error "sync_slack: no timed path from $name"
  }
  set slack [get_property [lindex $paths 0] slack]
  set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
  puts [format "sync_slack: %-32s %8.3f ns to %s" $sync $slack $endpoint]
  incr found
}
if {!$found} {
  error "sync_slack: no synchronizer first stage found"
}
