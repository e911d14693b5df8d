# Global routing hook

source $::env(FLOW_DIR)/legalize.tcl

# Repair slew and capacitance again before routing. The fence legalization moves cells across
# the fence edge after the placement's own repair, and left long scan-enable and test-mode
# nets behind (run 4: 8 slew violations after repair, 1,471 after detailed placement).
estimate_parasitics -placement
repair_design_helper
detailed_placement
check_placement -verbose

# Leave room on M2 and M3 beside the pins. With the platform's flat 0.25, the first detailed
# pass of run 3 left 26,376 markers, most of them end-of-line spacing on M2, and took 48 minutes.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.5
