ECO := build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(RTL) $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null) design.json
ECO_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO)/design.json"))["files"]))' 2>/dev/null)
ECO_TOP := $(ECO)/mud
ECO_START := $(TOP)/final/mud.odb
ECO_OPENROAD := openroad -no_init -threads 8 -exit

.PHONY: eco-source eco-synth eco-logic eco-timing eco-final eco-signoff eco-check

# PATCHED COPY
# The ECO's RTL and bench are the committed ones with the patches of eco/
# applied, in a copy under build/eco/src. Its design.json names the copy.
eco-source: $(ECO)/design.json

$(ECO)/source.sha: FORCE
	$(call hash_inputs,$(ECO_SOURCES) $(ECO_PATCHES) scripts/eco_source.py)

$(ECO)/design.json: $(ECO)/source.sha
	$(PYTHON) scripts/eco_source.py --out $(ECO)/src --design $@ $(ECO_PATCHES)

# SYNTHESIS
eco-synth: $(ECO_TOP)/synth/mud.v

$(ECO_TOP)/synth/inputs.sha: $(ECO)/design.json $(TECH) FORCE
	$(call hash_inputs,flow/synth.tcl $(TECH) $(ECO)/design.json $(ECO_RTL))

# The top's synthesis script writes to build/mud/synth, so it runs in a
# folder of its own with the technology set-up linked in.
ECO_SYNTH_WORK := $(ECO_TOP)/synth/work
$(ECO_TOP)/synth/mud.v: $(ECO_TOP)/synth/inputs.sha
	rm -rf $(ECO_SYNTH_WORK) && mkdir -p $(ECO_SYNTH_WORK)/build/mud/synth
	ln -s $(CURDIR)/build/tech $(ECO_SYNTH_WORK)/build/tech
	cd $(ECO_SYNTH_WORK) && LEVEL=mud RTL_FILES="$(addprefix $(CURDIR)/,$(ECO_RTL))" $(YOSYS) -c $(CURDIR)/flow/synth.tcl -l build/mud/synth/synth.log
	grep -m1 "cells$$" $(ECO_SYNTH_WORK)/build/mud/synth/reports/stat_no_buffers.rpt
	cp -r $(ECO_SYNTH_WORK)/build/mud/synth/reports $(ECO_SYNTH_WORK)/build/mud/synth/synth.log $(@D)/
	cp $(ECO_SYNTH_WORK)/build/mud/synth/mud.v $@

# LOGIC ECO
# The patch is written against the netlist that the routed top was built
# from, and applied to the routed database.
eco-logic: $(ECO_TOP)/logic/mud.odb

ECO_LEFS = $(shell sed -n 's/^set tech(\(cell\|sram\)_lef) //p' build/tech/setup.tcl 2>/dev/null)
$(ECO_TOP)/logic/edits.sha: build/mud/synth/mud.v $(ECO_TOP)/synth/mud.v FORCE
	$(call hash_inputs,build/mud/synth/mud.v $(ECO_TOP)/synth/mud.v scripts/eco_patch.py scripts/netlist_cones.py)

$(ECO_TOP)/logic/edits.tcl: $(ECO_TOP)/logic/edits.sha
	$(PYTHON) scripts/eco_patch.py --old build/mud/synth/mud.v --new $(ECO_TOP)/synth/mud.v \
	  $(addprefix --lef ,$(ECO_LEFS)) --lane-rtl rtl/mud_lane.sv \
	  --liberty $(shell sed -n 's/^set tech(cell_lib,typ_1p20V_25C) //p' build/tech/setup.tcl) \
	  --tcl $@ --names $(@D)/names.tcl > $(@D)/edits.rpt || { cat $(@D)/edits.rpt; rm -f $@; exit 1; }
	@head -n 3 $(@D)/edits.rpt

$(ECO_TOP)/logic/inputs.sha: $(ECO_START) $(ECO_TOP)/logic/edits.tcl FORCE
	$(call hash_inputs,$(ECO_START) $(ECO_TOP)/logic/edits.tcl $(LANE_VIEW_FILES) flow/eco/logic.tcl flow/eco/route.tcl constraints/mud.func.sdc $(LANE_COMMON))

$(ECO_TOP)/logic/mud.odb: $(ECO_TOP)/logic/inputs.sha
	ECO_START=$(ECO_START) ECO_OUT=$(@D) LANE_VIEWS=$(LANE_VIEWS) $(ECO_OPENROAD) -log $(@D)/logic.log flow/eco/logic.tcl

ECO_LOGIC_SPEFS := $(foreach corner,$(CORNERS),$(ECO_TOP)/logic/spef/mud_$(corner).spef)
$(ECO_LOGIC_SPEFS) &: $(ECO_TOP)/logic/mud.odb flow/eco/extract.tcl
	ECO_STAGE=$(ECO_TOP)/logic $(ECO_OPENROAD) -log $(ECO_TOP)/logic/extract.log flow/eco/extract.tcl

# TIMING ROUND
eco-timing: $(ECO_TOP)/timing/mud.odb

$(ECO_TOP)/timing/inputs.sha: $(ECO_TOP)/logic/mud.odb $(ECO_LOGIC_SPEFS) FORCE
	$(call hash_inputs,$< $(ECO_LOGIC_SPEFS) $(LANE_VIEW_FILES) flow/eco/timing.tcl flow/eco/hold_list.tcl flow/eco/route.tcl constraints/mud.func.sdc constraints/mud.shift.sdc $(LANE_COMMON))

$(ECO_TOP)/timing/mud.odb: $(ECO_TOP)/timing/inputs.sha
	CORNERS=slow_1p08V_125C ECO_START=$(ECO_TOP)/logic ECO_OUT=$(@D) LANE_VIEWS=$(LANE_VIEWS) $(ECO_OPENROAD) -log $(@D)/timing.log flow/eco/timing.tcl

# A second round on the extraction of the first, since the first times its
# new hold cells without wires: on closure run 15 the read-data paths into
# the slave came out of it at -1.07 ns of setup once extracted.
ECO_TIMING_SPEFS := $(foreach corner,$(CORNERS),$(ECO_TOP)/timing/spef/mud_$(corner).spef)
$(ECO_TIMING_SPEFS) &: $(ECO_TOP)/timing/mud.odb flow/eco/extract.tcl
	ECO_STAGE=$(ECO_TOP)/timing $(ECO_OPENROAD) -log $(ECO_TOP)/timing/extract.log flow/eco/extract.tcl

$(ECO_TOP)/timing2/inputs.sha: $(ECO_TOP)/timing/mud.odb $(ECO_TIMING_SPEFS) FORCE
	$(call hash_inputs,$< $(ECO_TIMING_SPEFS) $(LANE_VIEW_FILES) flow/eco/timing.tcl flow/eco/hold_list.tcl flow/eco/route.tcl constraints/mud.func.sdc constraints/mud.shift.sdc $(LANE_COMMON))

$(ECO_TOP)/timing2/mud.odb: $(ECO_TOP)/timing2/inputs.sha
	CORNERS=slow_1p08V_125C ECO_START=$(ECO_TOP)/timing ECO_OUT=$(@D) ECO_LABEL=timing2 LANE_VIEWS=$(LANE_VIEWS) $(ECO_OPENROAD) -log $(@D)/timing2.log flow/eco/timing.tcl

# FINAL
eco-final: $(ECO_TOP)/final/mud.odb $(ECO_TOP)/final/mud.gds

$(ECO_TOP)/final/inputs.sha: $(ECO_TOP)/timing2/mud.odb $(ECO_TOP)/logic/edits.tcl FORCE
	$(call hash_inputs,$< $(ECO_TOP)/logic/names.tcl $(LANE_VIEW_FILES) flow/eco/final.tcl flow/eco/report.tcl constraints/mud.func.sdc $(LANE_COMMON))

$(ECO_TOP)/final/mud.odb: $(ECO_TOP)/final/inputs.sha
	ECO_START=$(ECO_TOP)/timing2 ECO_OUT=$(@D) ECO_NAMES=$(ECO_TOP)/logic/names.tcl LANE_VIEWS=$(LANE_VIEWS) $(ECO_OPENROAD) -log $(@D)/final.log flow/eco/final.tcl

$(ECO_TOP)/final/mud.gds: $(ECO_TOP)/final/mud.odb flow/stream.py $(TOP_GDS_INPUTS)
	$(PYTHON_EXE) flow/stream.py --map $(shell sed -n "s/^set tech(platform) //p" build/tech/setup.tcl)/sg13g2.map --allow-empty '$(SRAM_EMPTY_CELLS)' \
	  --def $(ECO_TOP)/final/mud.def --top mud --out $@ \
	  --lef $(shell sed -n 's/^set tech(\(tech\|cell\|sram\)_lef) //p' build/tech/setup.tcl) $(LANE_VIEWS)/mud_lane.lef \
	  --gds $(TOP_GDS_INPUTS) > $(ECO_TOP)/final/stream.log 2>&1 || { tail -20 $(ECO_TOP)/final/stream.log; exit 1; }

# SIGN-OFF AND OWN CHECKS
# The ECO has a sign-off configuration of its own (signoff/mud_eco.toml)
# with the top's limits, and the top's own checks run again on its netlist,
# its extraction and its RTL. The idle-power runs keep the committed bench,
# whose workload run the patch leaves alone but for its final-beat gaps:
# with the patched bench, Verilator 5.046 stops with an internal error
# (V3Localize, "AstVarRef not under function") on the gate-level build.
eco-signoff: $(ECO_TOP)/final/mud.gds
	signoff run signoff/mud_eco.toml -j 8 $(if $(RECORD),--record) --out build/signoff/mud_eco

ECO_CHECK_VARS = CHECKS=$(ECO)/ownchecks RTL="$(ECO_RTL)" TOP_SCAN_NETLIST=$(ECO_TOP)/final/mud.v TOP_SCAN_LOG=$(ECO_TOP)/logic/logic.log \
	FLAT_TOP_NETLIST=$(ECO_TOP)/final/mud.v FLAT_TOP_SPEF=$(ECO_TOP)/final/mud_CORNER.spef \
	RC_FIT_DEF_mud=$(ECO_TOP)/final/mud.def
eco-check: $(ECO)/design.json
	@test -n "$(CHECK)" || { echo "eco-check: name the check, CHECK=..."; exit 1; }
	$(MAKE) $(ECO_CHECK_VARS) $(CHECK)
