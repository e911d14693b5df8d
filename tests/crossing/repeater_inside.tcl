# Bad input for scripts/crossing_report.tcl: a copy of a routed database with one repeater of
# an always-on crossing moved into the AV1 fence. The wires stay as routed; the report judges a
# repeater by its cell's centre, so it must fail this crossing as a repeater inside the fence.
#
#   BAD_ODB_IN=<routed odb> BAD_ODB_OUT=<copy> BAD_INST=<repeater in the channel> \
#     openroad -exit -no_splash tests/crossing/repeater_inside.tcl

foreach name {BAD_ODB_IN BAD_ODB_OUT BAD_INST WEST_STRIP AV1_WIDTH SOUTH_CHANNEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "repeater_inside: FAIL, $name is not set"
    exit 1
  }
}
read_db $::env(BAD_ODB_IN)
source [file join [file dirname [file normalize [info script]]] .. .. flow fence.tcl]
set block [ord::get_db_block]
set inst [$block findInst $::env(BAD_INST)]
if {$inst eq "NULL"} {
  puts "repeater_inside: FAIL, no instance $::env(BAD_INST)"
  exit 1
}
lassign [av1_box] x0 y0 x1 y1
set x [expr {($x0 + $x1) / 2}]
set y [expr {($y0 + $y1) / 2}]
$inst setPlacementStatus PLACED
$inst setLocation $x $y
puts "repeater_inside: moved $::env(BAD_INST) to ($x, $y) DBU, the fence's centre"
write_db $::env(BAD_ODB_OUT)
