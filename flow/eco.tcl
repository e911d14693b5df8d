# Timing ECO on the final database

# The ECO reads ECO_SOURCE/6_final.odb and writes 6_1_fill.odb and 6_1_fill.sdc into the
# results of its own work folder, where the stock 6_report and gds steps then write the
# 6_final views. The frozen flow's database is never changed, and a run with nothing to fix
# writes the database through unchanged, so that every later step takes one path.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_DIR)/legalize.tcl

# Read the database and the functional constraints
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source_odb [file join $::env(ECO_SOURCE) 6_final.odb]
if {![file exists $source_odb]} {
  error "eco: $source_odb does not exist"
}
puts "eco: reading $source_odb"
read_db $source_odb
set ::clock_tree_built 1
source $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Annotate extracted parasitics at every corner
proc extract_and_read {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) $name.spef]
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Report the worst setup and hold slack in ps
proc slack_summary {label} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set tns [total_negative_slack -max]
  puts [format "eco: %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $setup $tns $hold]
  return [list $setup $hold]
}

extract_and_read 7_eco_before
lassign [slack_summary "before, extracted"] setup_before hold_before

# Write the database through when nothing fails
if {$setup_before >= 0 && $hold_before >= 0} {
  puts "eco: nothing to do"
  write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
  write_sdc -no_timestamp [file join $::env(RESULTS_DIR) 6_1_fill.sdc]
  exit 0
}

# Remove the fill and every signal wire, then repair and route as the global and detailed
# route stages do. Repair on a routed database changes wires beyond the nets that it edits,
# and detailed routing then stops with checkConnectivity breaks (DRT-0206) on nets it never
# touched, so no old signal wire is kept.
remove_fillers
set removed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "eco: $removed signal wires removed"

# Route globally and repair setup, then hold, with global-route parasitics
global_route -congestion_report_file [file join $::env(REPORTS_DIR) 7_eco_congestion.rpt]
estimate_parasitics -global_routing
repair_timing_helper -setup
repair_timing_helper -hold

# Legalize through the fence hook, which joins new AV1 buffers to the group and connects rails
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) 7_eco_congestion_incremental.rpt]
estimate_parasitics -global_routing
slack_summary "after repair, global route"

# Route every signal net, and repair antennas as the route stage does
set route_args [list -output_drc [file join $::env(REPORTS_DIR) 7_eco_drc.rpt] -or_seed $::env(OR_SEED) -verbose 1]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
if {![design_is_routed]} {
  error "eco: nets left unrouted after detailed routing"
}

# Fill the rows again and connect the fill to its rail
filler_placement $::env(FILL_CELLS)
check_placement
connect_rails

# Report the result with extracted parasitics
extract_and_read 7_eco_after
slack_summary "after, extracted"

write_db [file join $::env(RESULTS_DIR) 6_1_fill.odb]
write_sdc -no_timestamp [file join $::env(RESULTS_DIR) 6_1_fill.sdc]
