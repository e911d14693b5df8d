# Gate-level netlists of the block

read_db $::env(HANDOFF_ODB)

# List the cells without signal pins: taps, fill and decap
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}

# Write the logic alone for simulation and equivalence, and every cell with its supplies for LVS
set logic [file join $::env(HANDOFF_OUT) bobbio_ec.v]
set power [file join $::env(HANDOFF_OUT) bobbio_ec_power.v]
write_verilog -remove_cells $physical $logic
write_verilog -include_pwr_gnd $power
puts "handoff: wrote $logic and $power"
