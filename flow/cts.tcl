# Clock tree hook

source $::env(FLOW_DIR)/legalize.tcl

# Estimate clock wires on M5, whose resistance is well below the platform's clock default
set_wire_rc -clock -layer M5

# Hold the root clock gates where the placement hook put them, beside the clk pin. The tree
# builder moves clock gates toward their sinks, and in run 5 it took them up to 260 um away,
# those of u_av1 into the fence, whence the legalizer pushed them to its east edge.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "*u_clock.g_lane*.u_icg" [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
