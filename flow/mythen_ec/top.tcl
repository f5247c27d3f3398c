# Top level procedures

source flow/lib/common.tcl

# Report the worst setup path of one group of top-level paths at the slow corner
proc report_group {name args} {
  global output
  set paths [find_timing_paths {*}$args -path_delay max -sort_by_slack -group_path_count 1 -scenes slow]
  if {![llength $paths]} {
    puts [format "group %-22s no path" $name]
    return
  }
  set path [lindex $paths 0]
  puts [format "group %-22s slack %7.3f ns  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks {*}$args -path_delay max -scenes slow -fields {fanout capacitance slew} -digits 3 \
    >> $output/reports/groups.rpt
}
