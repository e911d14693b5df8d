# ECO 1 fill and rails

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_DIR)/fence.tcl

# Read the routed design as the routing step spliced it
foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def [file join $::env(RESULTS_DIR) eco1_routed.def]
set block [ord::get_db_block]
source [file join $::env(RESULTS_DIR) eco1_changes.tcl]
source [file join $::env(RESULTS_DIR) eco1_fill.tcl]

# Put back every fill cell of the release that no new cell covers, under its own name
set covered [dict create]
foreach name $eco1_cells {
  set box [[$block findInst $name] getBBox]
  dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set dropped 0
foreach entry $eco1_fill {
  lassign $entry name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $covered $y]} {
    foreach span [dict get $covered $y] {
      lassign $span left right
      if {$left < $x1 && $right > $x} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "eco1: $restored fill cells of the release put back, $dropped covered by new cells"

# Fill what is left beside the new cells
filler_placement -prefix ECO1_FILL_ $::env(FILL_CELLS)
check_placement
connect_rails
write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
