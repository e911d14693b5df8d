# SLVT share of standard cells

# Count the logic cells of SLVT_ODB by threshold flavour and fail when the SLVT share is
# above SLVT_LIMIT percent (32 unless set). Cells without a signal pin (fill, taps and decaps)
# are left out, because the limit serves the leakage budget and they would dilute the share.
read_db $::env(SLVT_ODB)
set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 32.0}]
set counts [dict create L 0 R 0 SL 0]
set total 0
set physical 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    puts "slvt: FAIL, cell [$inst getName] of [$master getName] has no known flavour"
    exit 1
  }
  dict incr counts $flavour
  incr total
}
if {$total == 0} {
  puts "slvt: FAIL, no standard cell in $::env(SLVT_ODB)"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt: %d logic cells (%d without signal pins left out), LVT %d, RVT %d, SLVT %d (%.1f%%), limit %.1f%%" \
  $total $physical [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $limit]
if {$share > $limit} {
  puts "slvt: FAIL"
  exit 1
}
puts "slvt: PASS"
exit 0
