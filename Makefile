SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

PYTHON ?= python3
OPENROAD := openroad -no_init -threads 8 -exit
YOSYS := yosys -q

RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
LANE_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/mud_lane.json"))["files"]))' 2>/dev/null)
TECH := build/tech/setup.tcl build/tech/tracks.tcl build/tech/rc.tcl build/tech/rc_mud_lane.tcl build/tech/rc_mud.tcl build/tech/route_layers.tcl
LANE := build/mud_lane
ABSTRACT_STAGE ?= final
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# A stage is redone when the content of its inputs changes, not their dates.
# Each stage keeps a list of its inputs' hashes, rewritten only when a hash
# differs, and the stage depends on that list.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new.$$$$ && if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

PHONY_PLAN := lane-plan-views
.PHONY: FORCE $(PHONY_PLAN) tech synth-lane synth-top lane-floorplan lane-pdn lane-place lane-cts lane-grt lane-drt lane-eco lane-final lane-abstract lane-handoff handoff check-endpoints-fault check-gds-fault ci-flow ci clean-lane

# TECHNOLOGY SET-UP
tech: $(TECH)

build/tech/inputs.sha: FORCE
	$(call hash_inputs,flow/tech/generate.tcl flow/tech/layer_rc.tcl)

$(TECH) &: build/tech/inputs.sha
	tclsh flow/tech/generate.tcl build/tech

# SYNTHESIS
synth-lane: $(LANE)/synth/mud_lane.v
synth-top: build/mud/synth/mud.v

# The lane reads only its own RTL, so that a change in the top leaves the
# lane's stages alone.
$(LANE)/synth/inputs.sha: $(TECH) FORCE
	@test -n "$(LANE_RTL)" || { echo "designs/mud_lane.json lists no RTL files"; exit 1; }
	$(call hash_inputs,flow/synth.tcl $(TECH) $(LANE_RTL))

build/mud/synth/inputs.sha: $(TECH) FORCE
	@test -n "$(RTL)" || { echo "design.json lists no RTL files"; exit 1; }
	$(call hash_inputs,flow/synth.tcl $(TECH) $(RTL))

synthesize = LEVEL=$(1) RTL_FILES="$(2)" $(YOSYS) -c flow/synth.tcl -l $(@D)/synth.log && grep -m1 "cells$$" $(@D)/reports/stat_no_buffers.rpt

$(LANE)/synth/mud_lane.v: $(LANE)/synth/inputs.sha
	$(call synthesize,mud_lane,$(LANE_RTL))

build/mud/synth/mud.v: build/mud/synth/inputs.sha
	$(call synthesize,mud,$(RTL))

# LANE
lane-floorplan: $(LANE)/floorplan/mud_lane.odb
lane-pdn: $(LANE)/pdn/mud_lane.odb
lane-place: $(LANE)/place/mud_lane.odb
lane-cts: $(LANE)/cts/mud_lane.odb
lane-grt: $(LANE)/grt/mud_lane.odb
lane-drt: $(LANE)/drt/mud_lane.odb
lane-eco: $(LANE)/eco/mud_lane.odb
lane-final: $(LANE)/final/mud_lane.odb

LANE_COMMON := flow/common.tcl $(TECH)

$(LANE)/floorplan/inputs.sha: $(LANE)/synth/mud_lane.v FORCE
	$(call hash_inputs,$< flow/lane/floorplan.tcl flow/scan/replace.tcl $(LANE_COMMON))

$(LANE)/pdn/inputs.sha: $(LANE)/floorplan/mud_lane.odb FORCE
	$(call hash_inputs,$< flow/lane/pdn.tcl $(LANE_COMMON))

$(LANE)/place/inputs.sha: $(LANE)/pdn/mud_lane.odb FORCE
	$(call hash_inputs,$< flow/lane/place.tcl flow/gate_latency.tcl flow/drive_rule.tcl flow/scan/stitch.tcl constraints/mud_lane.func.sdc $(LANE_COMMON))

$(LANE)/cts/inputs.sha: $(LANE)/place/mud_lane.odb FORCE
	$(call hash_inputs,$< flow/lane/cts.tcl flow/clock_taps.tcl constraints/mud_lane.func.sdc $(LANE_COMMON))

$(LANE)/grt/inputs.sha: $(LANE)/cts/mud_lane.odb FORCE
	$(call hash_inputs,$< flow/lane/grt.tcl flow/drive_rule.tcl constraints/mud_lane.func.sdc $(LANE_COMMON))

$(LANE)/drt/inputs.sha: $(LANE)/grt/mud_lane.odb FORCE
	$(call hash_inputs,$< flow/lane/drt.tcl $(LANE_COMMON))

# ECO
# The routed lane is extracted in a session of its own, and the last
# violations that sign-off reads on it are mended on the routed database.
DRT_SPEFS := $(foreach corner,$(CORNERS),$(LANE)/drt/spef/mud_lane_$(corner).spef)

$(DRT_SPEFS) &: $(LANE)/drt/mud_lane.odb flow/lane/extract.tcl
	EXTRACT_STAGE=drt $(OPENROAD) -log $(LANE)/drt/extract.log flow/lane/extract.tcl

$(LANE)/eco/inputs.sha: $(LANE)/drt/mud_lane.odb $(DRT_SPEFS) FORCE
	$(call hash_inputs,$< $(DRT_SPEFS) flow/lane/eco.tcl flow/lane/clock_slew.tcl constraints/mud_lane.func.sdc $(LANE_COMMON))

$(LANE)/final/inputs.sha: $(LANE)/eco/mud_lane.odb FORCE
	$(call hash_inputs,$< flow/lane/final.tcl flow/stream_gds.py $(LANE_COMMON))

$(LANE)/%/mud_lane.odb: $(LANE)/%/inputs.sha
	$(OPENROAD) -log $(@D)/$*.log flow/lane/$*.tcl

# LANE VIEWS
# The top reads the abstract (LEF and one Liberty view a corner) from
# ABSTRACT_STAGE, the final stage by default. ABSTRACT_STAGE=place gives
# views for early top runs, and lane-handoff refuses it.
VIEWS := $(LANE)/abstract
VIEW_LIBS := $(foreach corner,$(CORNERS),$(VIEWS)/mud_lane_$(corner).lib)
VIEW_SPEFS := $(foreach corner,$(CORNERS),$(VIEWS)/mud_lane_$(corner).spef)

lane-abstract: $(VIEWS)/mud_lane.lef $(VIEW_LIBS)
lane-handoff: lane-abstract $(VIEWS)/mud_lane.v $(VIEWS)/mud_lane.sdc $(VIEW_SPEFS)

ifneq ($(filter lane-handoff handoff,$(MAKECMDGOALS)),)
ifneq ($(ABSTRACT_STAGE),final)
$(error lane-handoff writes the views of the final stage, not of ABSTRACT_STAGE=$(ABSTRACT_STAGE))
endif
endif

$(VIEWS)/inputs.sha: $(LANE)/$(ABSTRACT_STAGE)/mud_lane.odb FORCE
	$(call hash_inputs,$< flow/lane/abstract_lef.tcl flow/lane/abstract_lib.tcl constraints/mud_lane.func.sdc $(LANE_COMMON))

$(VIEWS)/mud_lane.lef: $(VIEWS)/inputs.sha
	ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(OPENROAD) -log $(@D)/lef.log flow/lane/abstract_lef.tcl

# The views are timed without the SDC's driving cells, because
# write_timing_model counts the clock port's driver into every arc.
$(VIEWS)/mud_lane.view.sdc: $(VIEWS)/inputs.sha
	grep -Ev '^\s*set_driving_cell\b' constraints/mud_lane.func.sdc > $@

# The extraction reads the routed lane in one session for all corners.
$(VIEWS)/parasitics.sha: $(LANE)/final/mud_lane.odb FORCE
	$(call hash_inputs,$< flow/lane/abstract_spef.tcl constraints/mud_lane.func.sdc $(LANE_COMMON))

$(VIEW_SPEFS) $(VIEWS)/mud_lane.sdc &: $(VIEWS)/parasitics.sha
	$(OPENROAD) -log $(@D)/spef.log flow/lane/abstract_spef.tcl

$(VIEWS)/mud_lane.v: $(LANE)/final/mud_lane.odb
	cp $(LANE)/final/mud_lane.v $@

# Each corner's view is written in a session that has loaded only that corner.
ifeq ($(ABSTRACT_STAGE),final)
VIEW_PARASITICS := $(VIEWS)/mud_lane_%.spef
endif
$(VIEWS)/mud_lane_%.lib: $(VIEWS)/inputs.sha $(VIEWS)/mud_lane.view.sdc $(VIEW_PARASITICS)
	ABSTRACT_STAGE=$(ABSTRACT_STAGE) CORNERS=$* $(OPENROAD) -log $(@D)/lib_$*.log flow/lane/abstract_lib.tcl

# PLANNING VIEWS
# The top's floorplan, placement, clock tree and global route read views of
# the lane after its clock tree, so that they run beside the lane's routing.
# The LEF carries the same pins and fully blocked layers as the final one
# (obstructions over the whole die, flow/lane/abstract_lef.tcl),
# and the top's ECO rounds, final stage and sign-off read the final views.
PLAN_VIEWS := $(LANE)/plan_views
PLAN_VIEW_LIBS := $(foreach corner,$(CORNERS),$(PLAN_VIEWS)/mud_lane_$(corner).lib)
lane-plan-views: $(PLAN_VIEWS)/mud_lane.lef $(PLAN_VIEW_LIBS)

$(PLAN_VIEWS)/inputs.sha: $(LANE)/cts/mud_lane.odb FORCE
	$(call hash_inputs,$< flow/lane/abstract_lef.tcl flow/lane/abstract_lib.tcl constraints/mud_lane.func.sdc $(LANE_COMMON))

$(PLAN_VIEWS)/mud_lane.lef: $(PLAN_VIEWS)/inputs.sha
	ABSTRACT_STAGE=cts VIEWS_DIR=$(@D) $(OPENROAD) -log $(@D)/lef.log flow/lane/abstract_lef.tcl

$(PLAN_VIEWS)/mud_lane.view.sdc: $(PLAN_VIEWS)/inputs.sha
	grep -Ev '^\s*set_driving_cell\b' constraints/mud_lane.func.sdc > $@

$(PLAN_VIEWS)/mud_lane_%.lib: $(PLAN_VIEWS)/inputs.sha $(PLAN_VIEWS)/mud_lane.view.sdc
	ABSTRACT_STAGE=cts VIEWS_DIR=$(@D) CORNERS=$* $(OPENROAD) -log $(@D)/lib_$*.log flow/lane/abstract_lib.tcl

# HAND-OFF
# Every level's views for the next. The top's part joins as a rule of its
# own in flow/top/top.mk (handoff: top-handoff).
handoff: lane-handoff

# FAULT CASES
# The endpoint check must fail on a bank whose clock gate hangs on a net
# that nothing drives, after the same graph refresh as the clock tree stage.
check-endpoints-fault: $(LANE)/cts/mud_lane.odb
	@mkdir -p build/endpoint-fault
	@if $(OPENROAD) -log build/endpoint-fault/fault.log flow/lane/endpoint_fault.tcl > /dev/null 2>&1; then \
	  tail -n 20 build/endpoint-fault/fault.log; echo "check-endpoints-fault: the unclocked bank was not caught"; exit 1; fi
	@grep -q "^  .*u_sram/A_CLK" build/endpoint-fault/check_setup.rpt || { \
	  tail -n 20 build/endpoint-fault/fault.log; echo "check-endpoints-fault: the check failed for another reason"; exit 1; }
	@grep -A3 "unclocked" build/endpoint-fault/check_setup.rpt
	@echo "check-endpoints-fault: unclocked bank caught"

# The final stream's arguments are read back with the SRAM's layout left
# out, and the stream check must fail on that.
check-gds-fault: $(LANE)/final/mud_lane.odb
	@mkdir -p build/gds-fault
	@test -n "$(PYTHON_EXE)" || { echo "check-gds-fault: PYTHON_EXE is not set"; exit 1; }
	grep -v '^--gds .*RM_IHPSG13' $(LANE)/final/stream_gds.args | sed 's|^--out .*|--out build/gds-fault/mud_lane.gds|' > build/gds-fault/stream_gds.args
	@if $(PYTHON_EXE) flow/stream_gds.py $$(cat build/gds-fault/stream_gds.args) > build/gds-fault/stream.log 2>&1; then \
	  cat build/gds-fault/stream.log; echo "check-gds-fault: the missing SRAM layout was not caught"; exit 1; fi
	@grep -q "^FAIL: cell RM_IHPSG13_1P_512x64_c2_bm_bist is empty" build/gds-fault/stream.log || { \
	  cat build/gds-fault/stream.log; echo "check-gds-fault: the check failed for another reason"; exit 1; }
	@grep "^FAIL" build/gds-fault/stream.log
	@echo "check-gds-fault: missing SRAM layout caught"

clean-lane:
	rm -rf $(LANE)

# CONTINUOUS INTEGRATION
# The lane through placement, and its abstract, which the top's early
# sign-off reads. The stage scripts stop on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply.
ci-flow: lane-place
	$(MAKE) lane-abstract ABSTRACT_STAGE=place

ci:
	scripts/ci.sh

include flow/top/top.mk
include flow/checks.mk
include flow/eco/eco.mk

# FULL RUN
# Every level from the netlist to GDS, both sign-off runs and the own checks.
# RECORD=1 writes the sign-off figures to runs/signoff.csv.
.PHONY: signoff
signoff:
	scripts/full_run.sh

# RUN TABLE
# One row per level and stage of build/ appended to runs/runs.csv, read from
# the stages' own reports and logs. A run resumed at another commit names
# the stage where it resumed in RUN_TABLE_ARGS (--resumed LEVEL:STAGE COMMIT
# DATE).
.PHONY: run-table
run-table:
	@test -n "$(RUN)" && test -n "$(DATE)" && test -n "$(COMMIT)" || { echo "run-table: RUN, DATE and COMMIT must be set"; exit 1; }
	$(PYTHON) scripts/run_table.py --build build --run "$(RUN)" --date "$(DATE)" --commit "$(COMMIT)" $(RUN_TABLE_ARGS) --append runs/runs.csv

include flow/handoff.mk
