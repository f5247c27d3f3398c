# Top floorplan with deliberate faults for the floorplan check
#
# Run as: openroad -no_init -exit tests/cases/top_bad_floorplan.tcl with
# SOURCE and TARGET naming the placed top database and the damaged copy.

read_db $::env(SOURCE)
set block [ord::get_db_block]

# Move u_leg3 east by two tracks, which widens its channel and narrows the east margin
set leg [$block findInst u_leg3]
lassign [$leg getLocation] x y
$leg setPlacementStatus PLACED
$leg setLocation [expr {$x + 960}] $y
puts "top_bad_floorplan: moved u_leg3 east by 0.96 um"

# Turn u_leg2 back to R0
set leg [$block findInst u_leg2]
set origin [$leg getLocation]
$leg setPlacementStatus PLACED
$leg setOrient R0
$leg setLocation {*}$origin
puts "top_bad_floorplan: turned u_leg2 to R0"

write_db $::env(TARGET)
puts "top_bad_floorplan: wrote $::env(TARGET)"
