SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

PYTHON ?= python3
OPENROAD := openroad -no_init -threads 8 -exit
YOSYS := yosys -q

RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
LANE_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/mud_lane.json"))["files"]))' 2>/dev/null)
TECH := build/tech/setup.tcl build/tech/tracks.tcl build/tech/rc.tcl build/tech/route_layers.tcl
LANE := build/mud_lane
ABSTRACT_STAGE ?= place
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# A stage is redone when the content of its inputs changes, not their dates.
# Each stage keeps a list of its inputs' hashes, rewritten only when a hash
# differs, and the stage depends on that list.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new.$$$$ && if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

.PHONY: FORCE tech synth-lane synth-top lane-floorplan lane-pdn lane-place lane-cts lane-grt lane-abstract ci-flow ci clean-lane

# TECHNOLOGY SET-UP
tech: $(TECH)

build/tech/inputs.sha: FORCE
	$(call hash_inputs,flow/tech/generate.tcl)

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
lane-abstract: $(LANE)/abstract/mud_lane.lef $(foreach corner,$(CORNERS),$(LANE)/abstract/mud_lane_$(corner).lib)

LANE_COMMON := flow/common.tcl $(TECH)

$(LANE)/floorplan/inputs.sha: $(LANE)/synth/mud_lane.v FORCE
	$(call hash_inputs,$< flow/lane/floorplan.tcl flow/scan/replace.tcl $(LANE_COMMON))

$(LANE)/pdn/inputs.sha: $(LANE)/floorplan/mud_lane.odb FORCE
	$(call hash_inputs,$< flow/lane/pdn.tcl $(LANE_COMMON))

$(LANE)/place/inputs.sha: $(LANE)/pdn/mud_lane.odb FORCE
	$(call hash_inputs,$< flow/lane/place.tcl flow/scan/stitch.tcl constraints/mud_lane.func.sdc $(LANE_COMMON))

$(LANE)/cts/inputs.sha: $(LANE)/place/mud_lane.odb FORCE
	$(call hash_inputs,$< flow/lane/cts.tcl constraints/mud_lane.func.sdc $(LANE_COMMON))

$(LANE)/grt/inputs.sha: $(LANE)/cts/mud_lane.odb FORCE
	$(call hash_inputs,$< flow/lane/grt.tcl constraints/mud_lane.func.sdc $(LANE_COMMON))

$(LANE)/%/mud_lane.odb: $(LANE)/%/inputs.sha
	$(OPENROAD) -log $(@D)/$*.log flow/lane/$*.tcl

$(LANE)/abstract/inputs.sha: $(LANE)/$(ABSTRACT_STAGE)/mud_lane.odb FORCE
	$(call hash_inputs,$< flow/lane/abstract_lef.tcl flow/lane/abstract_lib.tcl constraints/mud_lane.func.sdc $(LANE_COMMON))

$(LANE)/abstract/mud_lane.lef: $(LANE)/abstract/inputs.sha
	ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(OPENROAD) -log $(@D)/lef.log flow/lane/abstract_lef.tcl

# Each corner's view is written in a session that has loaded only that corner.
$(LANE)/abstract/mud_lane_%.lib: $(LANE)/abstract/inputs.sha
	ABSTRACT_STAGE=$(ABSTRACT_STAGE) CORNERS=$* $(OPENROAD) -log $(@D)/lib_$*.log flow/lane/abstract_lib.tcl

clean-lane:
	rm -rf $(LANE)

# CONTINUOUS INTEGRATION
# The lane through placement, and its abstract, which the top's early
# sign-off reads. The stage scripts stop on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply.
ci-flow: lane-place lane-abstract

ci:
	scripts/ci.sh

include flow/top/top.mk
include flow/checks.mk
