# bobbio-ec build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# Implementation flow
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
WORK ?= build/flow
NUM_CORES ?= 8
RESULTS = $(WORK)/results/asap7/bobbio_ec/base
LOGS = $(WORK)/logs/asap7/bobbio_ec/base

# Flops map to DFFHQN in synthesis, so that the scan swap finds a twin for each. The back end may
# size the scan flops, so SDF* is free there.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(abspath $(WORK)) NUM_CORES=$(NUM_CORES) \
	$(if $(VERILOG_FILES),VERILOG_FILES="$(abspath $(VERILOG_FILES))")
STAGE = $(PYTHON) flow/stage.py --work $(WORK)
FLOW_VALUES = --values "cores=$(NUM_CORES)" "rtl=$(VERILOG_FILES)" "synth_dont_use=$(SYNTH_DONT_USE)" \
	"layout_dont_use=$(LAYOUT_DONT_USE)"

RTL = $(wildcard rtl/*.sv)
FLOOR_SCRIPTS = flow/pins.tcl flow/floorplan.tcl flow/fence.tcl flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl flow/pdn_fence.tcl
PLACE_SCRIPTS = flow/fence.tcl flow/scan_stitch.tcl flow/clock_gates.tcl flow/scan_order.py flow/legalize.tcl
CTS_SCRIPTS = flow/fence.tcl flow/legalize.tcl flow/cts.tcl flow/post_cts.tcl constraints/func.sdc
ROUTE_SCRIPTS = flow/fence.tcl flow/legalize.tcl
FINAL_SCRIPTS = flow/fence.tcl flow/final.tcl

.PHONY: views synth floorplan gplace place cts route final signoff-early ci-place check-floorplan check-place

views:
	$(STAGE) --stage views --inputs flow/memory_views.py --outputs $(WORK)/lib/fakeram7_256x256.lib $(WORK)/lib/fakeram7_256x256_fast.lib \
		$(WORK)/lib/fakeregfile_128x64.lib -- \
		$(PYTHON) flow/memory_views.py --platform $(FLOW_HOME)/platforms/asap7 --out $(WORK)/lib

synth: views
	$(STAGE) --stage synth --after views --inputs $(or $(VERILOG_FILES),$(RTL)) flow/synth.mk flow/synth_keep.tcl \
		$(FLOW_VALUES) --outputs $(RESULTS)/1_synth.odb $(RESULTS)/1_2_yosys.v -- \
		bash -c '$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" clean_synth && \
		$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth'

# The floorplan reads the constraints afresh, so that synthesis, which takes its clock period from
# the settings, need not run again when only the constraints change
floorplan: synth
	$(STAGE) --stage floorplan --after synth --inputs $(FLOOR_SCRIPTS) constraints/func.sdc flow/config.mk $(FLOW_VALUES) \
		--outputs $(RESULTS)/2_floorplan.odb -- \
		bash -c 'cp constraints/func.sdc $(RESULTS)/1_synth.sdc && \
		$(ORFS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-floorplan'

# Global placement alone, for CI
gplace: floorplan
	$(STAGE) --stage gplace --after floorplan --inputs $(PLACE_SCRIPTS) flow/config.mk $(FLOW_VALUES) \
		--outputs $(RESULTS)/3_3_place_gp.odb -- \
		$(ORFS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Placement with repair; the repaired database goes on to the clock tree
place: gplace
	$(STAGE) --stage place --after gplace --inputs $(PLACE_SCRIPTS) flow/config.mk $(FLOW_VALUES) \
		--outputs $(RESULTS)/3_place.odb -- \
		bash -c '$(ORFS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-3_4_place_resized do-3_5_place_dp do-3_place \
		do-3_place.sdc do-3_6_place_repair_timing && cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb'

cts: place
	$(STAGE) --stage cts --after place --inputs $(CTS_SCRIPTS) flow/config.mk $(FLOW_VALUES) \
		--outputs $(RESULTS)/4_cts.odb -- \
		$(ORFS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-cts

route: cts
	$(STAGE) --stage route --after cts --inputs $(ROUTE_SCRIPTS) flow/config.mk $(FLOW_VALUES) \
		--outputs $(RESULTS)/5_route.odb -- \
		$(ORFS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-route

final: route
	$(STAGE) --stage final --after route --inputs $(FINAL_SCRIPTS) flow/config.mk $(FLOW_VALUES) \
		--outputs $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds -- \
		$(ORFS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)" do-finish

# Floorplan and scan targets on the globally placed database, and on the legalized one
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --odb $(RESULTS)/3_3_place_gp.odb --config flow/config.mk

check-place:
	$(PYTHON) scripts/check_floorplan.py --odb $(RESULTS)/3_place.odb --config flow/config.mk --legal

# Constraints and taps before routing
signoff-early:
	signoff run signoff/bobbio_ec.toml --early $(RESULTS)/3_3_place_gp.odb -D work=$(WORK)

# CI: the flow through global placement, then its checks
ci-place: gplace
	$(MAKE) --no-print-directory check-floorplan WORK=$(WORK)
	$(MAKE) --no-print-directory signoff-early WORK=$(WORK)

# Function: lock, design, bench and mutants (the test command)
.PHONY: test cases model-test xcheck
test:
	signoff run signoff/bobbio_ec.toml --only lock,design,bench,coverage,mutants --out build/signoff/test -j 4

# Bench cases from the reference model
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# Four-state reset, clamp and power-return simulations
xcheck:
	bash scripts/reset_xcheck.sh
	bash scripts/clamp_xcheck.sh
