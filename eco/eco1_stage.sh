#!/usr/bin/env bash
# ECO 1 stage
set -euo pipefail

# Called by make eco1 with the stage's folders and commands
: "${ECO1_RESULTS:?}" "${ECO1_WORK:?}" "${ECO1_SOURCE_ODB:?}" "${ECO1_SOURCES:?}" "${ECO1_SDC:?}" "${FLOW_DIR:?}"
: "${FLOW_HOME:?}" "${PLATFORM_DIR:?}" "${ECO1_ROUTE_ARGS:?}" "${ECO1_DONT_USE:?}" "${NUM_CORES:?}"
eco=$(cd "$(dirname "$0")" && pwd)
results=$ECO1_RESULTS
log() { echo "eco1_stage: $*"; }
orfs() {
  make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$FLOW_DIR/config.mk" WORK_HOME="$ECO1_WORK" \
    NUM_CORES="$NUM_CORES" DONT_USE_CELLS="$ECO1_DONT_USE" "$@"
}
orfs_run() {
  orfs run RUN_SCRIPT="$1" RUN_LOG_NAME_STEM="$2"
}

# Synthesize the ECO logic
log "synthesis of eco/eco1_logic.sv"
ECO1_OUT=$results yosys -c "$eco/eco1_synth.tcl" > "$results/eco1_synth.log"
grep -q "Found and reported 0 problems" "$results/eco1_synth.log"

# Add its cells to the release's final database
log "insertion"
ECO1_NETLIST=$results/eco1_logic.json ECO1_OUTPUT_ODB=$results/eco1_inserted.odb \
  ECO1_REPORT=$results/eco1_insert.txt ECO1_CHANGES=$results/eco1_inserted_changes.tcl \
  openroad -python -no_splash -exit "$eco/eco1_insert.py"
test -f "$results/eco1_inserted.odb"

# Legalize, repair and route globally, then route in detail. A pass that leaves violations names
# the held nets in them, and the next pass releases those too, up to three passes.
rm -f "$results/eco1_release.txt"
logs=$ECO1_WORK/logs/asap7/bobbio_ec/base
for pass in 1 2 3; do
  log "placement, repair and global routing, pass $pass"
  ECO1_INSERTED=$results/eco1_inserted.odb ECO1_CHANGES=$results/eco1_inserted_changes.tcl \
    orfs_run "$eco/eco1_place.tcl" "eco1_place_$pass"
  log "detailed routing, pass $pass"
  if ECO1_RESULTS=$results orfs_run "$eco/eco1_route.py" "eco1_route_$pass" &&
    grep -q "wrote eco1_routed.def" "$logs/eco1_route_$pass.log"; then
    break
  fi
  if [ "$pass" -eq 3 ] || ! grep -q "held nets named for the next pass" "$logs/eco1_route_$pass.log"; then
    log "detailed routing failed in pass $pass"
    exit 1
  fi
done

# Fill, rails and the flow's final report and GDS
log "finish"
orfs_run "$eco/eco1_finish.tcl" eco1_finish
test -f "$results/6_1_fill.odb"
cp "$(dirname "$ECO1_SOURCE_ODB")/6_final.sdc" "$results/6_1_fill.sdc"
orfs do-6_report do-gds
log "done"
