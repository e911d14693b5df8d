# ECO 1 placement and global routing

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_DIR)/legalize.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO1_INSERTED)
set ::clock_tree_built 1
source $::env(ECO1_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(ECO1_CHANGES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set new_cells [dict create]
foreach name $eco1_cells {
  dict set new_cells $name 1
}

# Take out the fill, so that the new cells find free sites, and keep a list of it for the
# finish, which puts back every fill cell that no new cell covers
set fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
set out [open [file join $::env(RESULTS_DIR) eco1_fill.tcl] w]
puts $out "# Fill cells of the release, written by eco/eco1_place.tcl"
puts $out [list set eco1_fill $fill]
close $out
puts "eco1: [llength $fill] fill cells listed"
remove_fillers
log_cmd global_route -start_incremental

# Legalize the new cells with every cell of the release locked
proc legalize_new {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::release_cells [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

set ::release_cells [dict create]
set release_nets [dict create]
set seeds [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]]} {
    dict set seeds [$inst getName] [$inst getLocation]
  } else {
    dict set ::release_cells [$inst getName] [$inst isDoNotTouch]
  }
}
foreach net [$block getNets] {
  if {![string match eco1.* [$net getName]]} {
    dict set release_nets [$net getName] [$net isDoNotTouch]
  }
}
legalize_new

# Repair the new logic alone: every cell and net of the release is held, so that repair can
# only size the new cells, change their flavour and buffer the new nets
foreach inst [$block getInsts] {
  if {[dict exists $::release_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[dict exists $release_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  puts [format "eco1: %s before repair: setup WNS %.1f ps, hold WNS %.1f ps (placement)" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
log_cmd repair_design
log_cmd repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach inst [$block getInsts] {
  if {[dict exists $::release_cells [$inst getName]]} {
    $inst setDoNotTouch [dict get $::release_cells [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[dict exists $release_nets [$net getName]]} {
    $net setDoNotTouch [dict get $release_nets [$net getName]]
  }
}
legalize_new

# Every cell that repair added is new, and so is every net that it made
set eco1_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $::release_cells [$inst getName]]} {
    lappend eco1_cells [$inst getName]
    if {![dict exists $seeds [$inst getName]]} {
      dict set seeds [$inst getName] [$inst getLocation]
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend eco1_nets [$net getName]
      }
    }
  }
}
set eco1_nets [lsort -unique $eco1_nets]
puts "eco1: [llength $eco1_cells] new cells after repair, [llength $eco1_nets] changed nets"

# Report how far the legalizer moved the new cells, and fail on any inside the fence
lassign [av1_box] x0 y0 x1 y1
set total 0.0
set farthest 0.0
set inside 0
foreach name $eco1_cells {
  set inst [$block findInst $name]
  lassign [dict get $seeds $name] seed_x seed_y
  lassign [$inst getLocation] x y
  set step [expr {(abs($x - $seed_x) + abs($y - $seed_y)) / double($dbu)}]
  set total [expr {$total + $step}]
  set farthest [expr {max($farthest, $step)}]
  set box [$inst getBBox]
  if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
    puts "eco1: [$inst getName] stands inside the fence"
    incr inside
  }
}
puts [format "eco1: %d new cells legalized, %.1f um from their seeds on average, %.1f um at most" \
  [llength $eco1_cells] [expr {$total / [llength $eco1_cells]}] $farthest]
if {$inside} {
  error "eco1: $inside new cells inside the fence"
}

set out [open [file join $::env(RESULTS_DIR) eco1_changes.tcl] w]
puts $out "# New cells and changed nets after repair, written by eco/eco1_place.tcl"
puts $out [list set eco1_cells $eco1_cells]
puts $out [list set eco1_nets $eco1_nets]
close $out

# Add the held nets that an earlier pass of the detailed router named in a violation that it
# could not mend, since a pin under a wire that the router must keep cannot be reached
set released {}
set release_file [file join $::env(RESULTS_DIR) eco1_release.txt]
if {[file exists $release_file]} {
  set channel [open $release_file]
  foreach name [lsort -unique [split [read $channel] \n]] {
    if {$name eq "" || $name in $eco1_nets} {
      continue
    }
    if {[$block findNet $name] eq "NULL"} {
      error "eco1: no net $name to release"
    }
    lappend released $name
  }
  close $channel
}
lappend eco1_nets {*}$released
puts "eco1: [llength $released] nets of the release to route again"

# Destroy the changed nets' wires and mark each net changed for the incremental global route
# by connecting one of its pins again. The new nets are marked already, since the legalizer
# moved their cells in this session. No cell of the release is moved for this: a moved cell
# marks every net on it, and the route then lost the detailed wires of 645 nets that the ECO
# did not change (run 27).
set destroyed 0
foreach name $eco1_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco1: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
puts "eco1: [llength $eco1_nets] changed nets, $destroyed of them had wires"
log_cmd global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) eco1_congestion.rpt]

# Every other net must keep its wires
set changed_nets [dict create]
foreach name $eco1_nets {
  dict set changed_nets $name 1
}
set lost 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && ![dict exists $changed_nets [$net getName]] &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr lost
  }
}
if {$lost} {
  error "eco1: $lost nets that the ECO does not change have lost their wires"
}

# Count the nets without a global route, which are the nets whose pins all lie in one routing cell
set missing 0
foreach name $eco1_nets {
  if {[llength [[$block findNet $name] getGuides]] == 0} {
    incr missing
  }
}
puts "eco1: $missing changed nets without a global route"
if {$missing > 100} {
  error "eco1: $missing changed nets were not routed globally"
}

set out [open [file join $::env(RESULTS_DIR) eco1_route_nets.txt] w]
puts $out [join $eco1_nets \n]
close $out
write_guides [file join $::env(RESULTS_DIR) eco1_placed.guide]
write_db [file join $::env(RESULTS_DIR) eco1_placed.odb]
write_def [file join $::env(RESULTS_DIR) eco1_placed.def]

# Estimate the timing through the new cells from the global routes
estimate_parasitics -placement
set through {}
foreach name $eco1_cells {
  lappend through [$block findInst $name]
}
foreach corner $::env(CORNERS) {
  puts [format "eco1: %s: setup WNS %.1f ps, hold WNS %.1f ps (global routes)" $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
catch {report_checks -path_delay max -through [get_pins -of_objects [get_cells [lmap name $eco1_cells {string map {\\ {}} $name}]]] -format full_clock_expanded -digits 1} message; puts $message
catch {report_checks -path_delay min -through [get_pins -of_objects [get_cells [lmap name $eco1_cells {string map {\\ {}} $name}]]] -format full_clock_expanded -digits 1} message; puts $message
