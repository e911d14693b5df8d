# Root clock gates beside the clock pin

# The placer draws each root gate towards its lane's registers, up to 250 um from the pin, and
# the tree builder then balances long gated branches against short free ones by delay chains.
# Move the gates, their enable flops and any inverter between the two into the channel beside
# the clk pin, so that every branch starts at the root. Detailed placement legalizes them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set clock_pin [$block findBTerm clk]
if {$clock_pin eq "NULL"} {
  error "clock gates: no clk port"
}
set pin_box [$clock_pin getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

# Collect the gates and what drives their enables
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {![llength $gates]} {
  error "clock gates: no ICG cell in the netlist"
}
set cluster {}
foreach gate $gates {
  lappend cluster $gate
  set net [[$gate findITerm ENA] getNet]
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || $driver in $cluster} {
      break
    }
    lappend cluster $driver
    if {![buffer_master [$driver getMaster]]} {
      break
    }
    set net [lindex [cell_nets $driver in] 0]
  }
}

# Stack them in rows from the core's lower edge, centred on the pin
set row_width [expr {round(12.0 * $dbu)}]
set x [expr {$root_x - $row_width / 2}]
set y [$core yMin]
foreach inst $cluster {
  set width [[$inst getMaster] getWidth]
  if {$x + $width > $root_x + $row_width / 2} {
    set x [expr {$root_x - $row_width / 2}]
    set y [expr {$y + $row_height}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set x [expr {$x + $width}]
}
puts [format "clock gates: %d gates and %d enable cells placed beside clk at x = %.1f um, %d rows" \
  [llength $gates] [expr {[llength $cluster] - [llength $gates]}] [expr {$root_x / double($dbu)}] \
  [expr {($y - [$core yMin]) / $row_height + 1}]]
