# Stage input manifest

# Print what a stage reads: tool version, thread count, the values of its
# settings and the digest of each input file. Make reruns the stage when this text changes.
lassign $argv block stage threads
source flow/lib/kit.tcl
source flow/$block/setup.tcl

set stage_files {
  synth {flow/lib/synth.tcl flow/lib/abc.script}
  floorplan {flow/lib/floorplan.tcl flow/lib/pdn.tcl build/BLOCK/1_synth.v}
  place {flow/lib/place.tcl flow/lib/scan.tcl build/BLOCK/2_floorplan.odb}
  congestion {flow/lib/congestion.tcl build/BLOCK/3_place.odb}
  cts {flow/lib/cts.tcl build/BLOCK/3_place.odb}
  grt {flow/lib/grt.tcl build/BLOCK/4_cts.odb}
  route {flow/lib/route.tcl build/BLOCK/ROUTE_FROM.odb}
  rc {flow/lib/route_rc.tcl build/BLOCK/5_route.odb}
  eco {flow/lib/eco.tcl build/BLOCK/5_route.odb build/BLOCK/5_route_slow.spef build/BLOCK/5_route_fast.spef}
  final {flow/lib/final.tcl build/BLOCK/FINAL_SOURCE.odb}
  gds {flow/lib/gds.py build/BLOCK/6_final.odb}
  views {flow/lib/views.tcl}
}
set stage_settings {
  synth {synth partition}
  floorplan {flow floorplan pdn partition}
  place {flow place route partition}
  congestion {flow place route}
  cts {flow place route cts partition}
  grt {flow place route cts grt partition}
  route {flow place route droute partition}
  rc {flow route partition}
  eco {flow place route droute cts eco partition}
  final {flow route partition final}
  gds {flow partition}
  views {flow}
}
set tools {synth {yosys -V} floorplan {openroad -version} place {openroad -version}
  congestion {openroad -version} cts {openroad -version} grt {openroad -version}
  route {openroad -version} rc {openroad -version} eco {openroad -version} final {openroad -version} gds {klayout -v} views {openroad -version}}

# Collect the files
set files [list flow/lib/kit.tcl]
if {$stage eq "synth"} {
  lappend files {*}$synth(rtl) $kit(cell_lib,slow)
  foreach macro $synth(macros) {
    lappend files $kit(platform)/lib/${macro}_$kit(macro_lib,slow).lib
  }
} else {
  lappend files flow/lib/common.tcl /opt/signoff/sdc.tcl {*}$flow(sdc) $kit(tech_lef) $kit(cell_lef)
  # OpenROAD's stages run through this wrapper
  lappend files flow/fixed_path.sh
  foreach corner $kit(corners) {
    lappend files $kit(cell_lib,$corner)
    foreach macro $synth(macros) {
      lappend files $kit(platform)/lib/${macro}_$kit(macro_lib,$corner).lib
    }
  }
  foreach macro $synth(macros) {
    lappend files $kit(platform)/lef/$macro.lef
  }
  foreach file [glob -nocomplain flow/$block/*.tcl] {
    if {[file tail $file] ne "setup.tcl"} {
      lappend files $file
    }
  }
}
set route_from [expr {$block eq "trial" ? "3_place" : "5_1_grt"}]
set final_source [expr {[info exists final(source)] ? $final(source) : "5_route"}]
foreach file [dict get $stage_files $stage] {
  lappend files [string map [list BLOCK $block ROUTE_FROM $route_from FINAL_SOURCE $final_source] $file]
}

# Add the database that the views are written from, and the synthesis script of a level
# that has its own
if {$stage eq "gds" && [array exists partition]} {
  lappend files build/$partition(cell)/6_final.gds
}
if {$stage eq "views"} {
  lappend files $::env(VIEW_SOURCE)
}
if {$stage eq "synth" && [file exists flow/$block/synth.tcl]} {
  lappend files flow/$block/synth.tcl
}

# Add the views of the partition that a level places
if {[array exists partition]} {
  foreach corner $kit(corners) {
    lappend files $partition(lib,$corner)
  }
  if {$stage ne "synth"} {
    lappend files $partition(lef)
  }
}

# Print the manifest
puts "tool [lindex [split [exec {*}[dict get $tools $stage] 2>@1] \n] end]"
puts "threads $threads"
foreach name [dict get $stage_settings $stage] {
  if {![array exists $name]} continue
  foreach key [lsort [array names $name]] {
    puts "setting $name\($key\) [set ${name}($key)]"
  }
}
foreach file [lsort -unique $files] {
  if {![file exists $file]} {
    puts stderr "inputs: $file is missing"
    exit 1
  }
  puts "file [lindex [exec sha256sum $file] 0] $file"
}
