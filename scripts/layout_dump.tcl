# Layout outline dump

# Write the die, the fences and every placed instance of LAYOUT_ODB to LAYOUT_CSV, one
# rectangle a line in um: kind, x0, y0, x1, y1
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(LAYOUT_CSV) w]

# Write one rectangle
proc ::put_box {out kind box dbu} {
  puts $out [format "%s,%.3f,%.3f,%.3f,%.3f" $kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Die, core and fences
put_box $out die [$block getDieArea] $dbu
put_box $out core [$block getCoreArea] $dbu
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    put_box $out fence $box $dbu
  }
}

# Instances by kind, and with LAYOUT_LANES set, the AV1 domain's cells and memories by lane
set by_lane [expr {[info exists ::env(LAYOUT_LANES)] && $::env(LAYOUT_LANES) ne ""}]
set clocks [expr {[info exists ::env(LAYOUT_CLOCKS)] && $::env(LAYOUT_CLOCKS) ne ""}]
# With LAYOUT_NEW set to a file of cell names, one a line, those cells are drawn as new
set new_cells [dict create]
if {[info exists ::env(LAYOUT_NEW)] && $::env(LAYOUT_NEW) ne ""} {
  set channel [open $::env(LAYOUT_NEW)]
  foreach name [split [read $channel] \n] {
    if {$name ne ""} {
      dict set new_cells $name 1
    }
  }
  close $channel
}
set counts {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] ne "CORE"} {
    continue
  } elseif {[string match "u_av1/*" [$inst getName]] || [$inst getGroup] ne "NULL"} {
    set kind av1
  } else {
    set kind vdd
  }
  if {$clocks && [$master getType] eq "CORE" && ![$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set kind ${kind}_clock
      }
    }
  }
  if {[dict exists $new_cells [$inst getName]]} {
    set kind new
  }
  if {$by_lane && [regexp {^u_av1/g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    set kind ${kind}_lane$lane
  }
  dict incr counts $kind
  put_box $out $kind [$inst getBBox] $dbu
}
close $out
puts "layout dump: $counts"
exit
