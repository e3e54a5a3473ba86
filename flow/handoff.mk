.PHONY: handoff-folder check-handoff check-handoff-view check-handoff-view-fault check-handoff-lef check-handoff-lef-fault \
	check-handoff-netlist check-handoff-netlist-fault check-handoff-spef check-handoff-spef-fault

# HAND-OFF FOLDER
# The views of both levels for chip integration, gathered from the built
# databases into build/handoff. Nothing here runs a stage: a missing input
# stops the target with its name and the target that writes it.
# HANDOFF_LEVELS=mud_lane gathers the lane alone.
HANDOFF := build/handoff
HANDOFF_LEVELS ?= mud_lane mud
HANDOFF_MODES := func shift
HANDOFF_OPENROAD := openroad -no_init -threads 4 -exit
HANDOFF_STA := sta -no_init -no_splash -threads 4 -exit
HANDOFF_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

HANDOFF_INPUTS_mud_lane := $(LANE)/final/mud_lane.odb $(LANE)/final/mud_lane.gds $(LANE)/final/mud_lane.v \
	$(LANE)/final/mud_lane.lvs.v $(VIEWS)/mud_lane.lef $(VIEW_LIBS) $(VIEW_SPEFS)
HANDOFF_INPUTS_mud := $(TOP)/final/mud.odb $(TOP)/final/mud.gds $(TOP)/handoff/mud.v $(TOP)/handoff/mud_power.v \
	$(foreach corner,$(CORNERS),$(TOP)/final/mud_$(corner).spef) $(LANE_VIEW_FILES)
HANDOFF_MAKER_mud_lane := make lane-handoff
HANDOFF_MAKER_mud := make top-handoff
HANDOFF_TECH := $(TECH) build/tech/dont_use.txt build/tech/synth_dont_use.txt build/tech/fill_cells.txt build/tech/tie_cells.txt

# Each level's database and SPEF of a corner.
HANDOFF_DATABASE_mud_lane := $(LANE)/final/mud_lane.odb
HANDOFF_DATABASE_mud := $(TOP)/final/mud.odb
handoff_spef = $(HANDOFF)/$(1)/$(1)_$(2).spef

# $(1) level
handoff_inputs = for file in $(HANDOFF_INPUTS_$(1)) $(HANDOFF_TECH) flow/tech/layer_rc.tcl; do \
	  test -s $$file || { echo "handoff-folder: FAIL, $$file is missing ($(HANDOFF_MAKER_$(1)) writes it)"; exit 1; }; done;

# $(1) level, $(2) mode, $(3) corner. The project SDC gives the reports
# and the resolved SDC, which a second session reads back.
handoff_timing = mkdir -p $(HANDOFF)/timing/$(1)_$(2)_$(3) $(HANDOFF)/work/$(1)_$(2)_$(3) && \
	LEVEL=$(1) MODE=$(2) CORNER=$(3) DATABASE=$(HANDOFF_DATABASE_$(1)) SPEF=$(call handoff_spef,$(1),$(3)) \
	SDC=constraints/$(1).$(2).sdc LANE_VIEWS=$(LANE_VIEWS) REPORTS=$(HANDOFF)/timing/$(1)_$(2)_$(3) \
	RESOLVED_SDC=$(HANDOFF)/$(1)/sdc/$(1).$(2).$(3).sdc \
	timeout 3600 $(HANDOFF_OPENROAD) -log $(HANDOFF)/work/$(1)_$(2)_$(3)/timing.log flow/handoff/timing.tcl > /dev/null \
	|| { grep -h "FAIL\|ERROR" $(HANDOFF)/work/$(1)_$(2)_$(3)/timing.log || tail -n 5 $(HANDOFF)/work/$(1)_$(2)_$(3)/timing.log; exit 1; } && \
	LEVEL=$(1) MODE=$(2) CORNER=$(3) DATABASE=$(HANDOFF_DATABASE_$(1)) SPEF=$(call handoff_spef,$(1),$(3)) \
	SDC=$(HANDOFF)/$(1)/sdc/$(1).$(2).$(3).sdc LANE_VIEWS=$(LANE_VIEWS) REPORTS=$(HANDOFF)/work/$(1)_$(2)_$(3) \
	timeout 3600 $(HANDOFF_OPENROAD) -log $(HANDOFF)/work/$(1)_$(2)_$(3)/readback.log flow/handoff/timing.tcl > /dev/null \
	|| { grep -h "FAIL\|ERROR" $(HANDOFF)/work/$(1)_$(2)_$(3)/readback.log || tail -n 5 $(HANDOFF)/work/$(1)_$(2)_$(3)/readback.log; exit 1; } && \
	$(PYTHON) scripts/handoff_folder.py readback $(HANDOFF)/timing/$(1)_$(2)_$(3)/ports.rpt $(HANDOFF)/work/$(1)_$(2)_$(3)/ports.rpt \
	  --label "$(1) $(2) $(3) SDC" | tee $(HANDOFF)/timing/$(1)_$(2)_$(3)/readback.txt;

# $(1) corner. The top's Liberty is written from its final database with
# the functional SDC, less its driving cells, one corner a session.
handoff_top_lib = LEVEL=mud CORNER=$(1) DATABASE=$(TOP)/final/mud.odb SPEF=$(TOP)/final/mud_$(1).spef \
	SDC=$(HANDOFF)/work/mud.view.sdc LANE_VIEWS=$(LANE_VIEWS) OUT=$(HANDOFF)/mud/mud_$(1).lib \
	timeout 3600 $(HANDOFF_OPENROAD) -log $(HANDOFF)/work/mud_lib_$(1).log flow/handoff/abstract_lib.tcl > /dev/null \
	|| { grep -h "FAIL\|ERROR" $(HANDOFF)/work/mud_lib_$(1).log || tail -n 5 $(HANDOFF)/work/mud_lib_$(1).log; exit 1; };

handoff_copy_mud_lane = cp $(LANE)/final/mud_lane.gds $(VIEWS)/mud_lane.lef $(VIEW_LIBS) $(VIEW_SPEFS) $(HANDOFF)/mud_lane/ && \
	cp $(LANE)/final/mud_lane.v $(HANDOFF)/mud_lane/mud_lane.v && cp $(LANE)/final/mud_lane.lvs.v $(HANDOFF)/mud_lane/mud_lane_power.v;

handoff_copy_mud = cp $(TOP)/final/mud.gds $(TOP)/handoff/mud.v $(TOP)/handoff/mud_power.v \
	$(foreach corner,$(CORNERS),$(TOP)/final/mud_$(corner).spef) $(HANDOFF)/mud/ && \
	grep -Ev '^\s*set_driving_cell\b' constraints/mud.func.sdc > $(HANDOFF)/work/mud.view.sdc && \
	DATABASE=$(TOP)/final/mud.odb OUT=$(HANDOFF)/mud/mud.lef \
	timeout 3600 $(HANDOFF_OPENROAD) -log $(HANDOFF)/work/mud_lef.log flow/handoff/abstract_lef.tcl > /dev/null \
	|| { tail -n 5 $(HANDOFF)/work/mud_lef.log; exit 1; }; \
	$(foreach corner,$(CORNERS),$(call handoff_top_lib,$(corner)))

MARGIN_RECORDS := runs/margins
IDLE_OUTPUTS := $(IDLE)/report.txt $(IDLE)/power.rpt

handoff-folder:
	@$(foreach level,$(HANDOFF_LEVELS),$(call handoff_inputs,$(level)))
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/work $(HANDOFF)/tech $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/sdc)
	@$(foreach level,$(HANDOFF_LEVELS),$(handoff_copy_$(level)))
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
	  $(call handoff_timing,$(level),$(mode),$(corner)))))
	@cp $(HANDOFF_TECH) flow/tech/layer_rc.tcl $(HANDOFF)/tech/
	@$(PYTHON) scripts/handoff_folder.py reasons build/tech/dont_use.txt build/tech/synth_dont_use.txt $(HANDOFF)/tech/dont_use_reasons.txt
	@grep -Hn "repair_antennas\|check_antennas\|filler_placement\|antenna_cell\|fill_cells" flow/lane/*.tcl flow/top/*.tcl \
	  build/tech/setup.tcl > $(HANDOFF)/tech/antenna_fill.txt
	@if [ -d $(MARGIN_RECORDS) ] && [ -n "$$(ls -A $(MARGIN_RECORDS))" ]; then mkdir -p $(HANDOFF)/margins && cp -r $(MARGIN_RECORDS)/. $(HANDOFF)/margins/; fi
	@if [ -s $(IDLE)/report.txt ] && [ -s $(IDLE)/power.rpt ]; then mkdir -p $(HANDOFF)/power && cp $(IDLE_OUTPUTS) $(HANDOFF)/power/; fi
	@$(PYTHON) scripts/handoff_folder.py readme $(HANDOFF) $(addprefix --level ,$(HANDOFF_LEVELS)) \
	  --source "$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DATABASE_$(level)))" \
	  $(if $(filter mud,$(HANDOFF_LEVELS)),,--note "The top's views are not in this folder: it was built with HANDOFF_LEVELS=$(HANDOFF_LEVELS).") \
	  --note "$$(if [ -d $(HANDOFF)/margins ]; then echo 'margins/ holds the stage margin table and its correlation data from $(MARGIN_RECORDS).'; \
	    else echo 'No stage margin table: $(MARGIN_RECORDS) did not exist when the folder was built, so the margins and their correlation data are not in this hand-off.'; fi)" \
	  --note "$$(if [ -d $(HANDOFF)/power ]; then echo 'power/ holds the idle-power check outputs ($(IDLE)), power under load and idle at the typical corner, SRAMs left out.'; \
	    else echo 'No power reports: make idle-power had not written $(IDLE)/report.txt and power.rpt when the folder was built.'; fi)"
	@grep -E "^No |^The top's views are not" $(HANDOFF)/README.txt || true
	@for file in $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
	  $(HANDOFF)/timing/$(level)_$(mode)_$(corner)/readback.txt))); do \
	  grep -q "^PASS" $$file || { cat $$file; echo "handoff-folder: FAIL, the resolved SDC does not read back, $$file"; exit 1; }; done

# VIEW CHECKS
# Each check reads the folder as the integrator gets it. The top's part is
# left out with HANDOFF_LEVELS=mud_lane.
HANDOFF_CHECKS := $(HANDOFF)/checks

# Each side takes a port's worst path over every path group. Taken as the
# first group's worst, the netlist side read rst_n by a recovery check while
# the view's arc holds a setup check at an SRAM enable, up to 0.6 ns apart.
HANDOFF_VIEW_TOLERANCE := 0.010
HANDOFF_VIEW_PORTS := --port sum_valid --port sum_i[0] --port cfg_rdata[0] --port dec_valid --port dec_data[0] \
	--port seq_start --port res_i[0] --port cfg_write --port dec_req

handoff_need = @test -s $(HANDOFF)/README.txt || { echo "$@: FAIL, no hand-off folder, run make handoff-folder first"; exit 1; }

# $(1) folder, $(2) corner, $(3) lane Liberty. The lane's Liberty under a
# wrapper, against the lane's netlist with its SPEF at the same corner.
handoff_view = mkdir -p $(1) && \
	$(PYTHON) scripts/handoff_liberty.py wrapper $(HANDOFF)/mud_lane/mud_lane.v $(1)/wrapper.v > /dev/null && \
	SIDE=view CORNER=$(2) LANE_LIB=$(3) WRAPPER=$(1)/wrapper.v OUT=$(1)/view_$(2).txt \
	timeout 1800 $(HANDOFF_STA) flow/handoff/lane_ports.tcl > $(1)/view_$(2).log 2>&1 \
	|| { tail -n 5 $(1)/view_$(2).log; echo "check-handoff-view: FAIL, the $(2) view session stopped"; exit 1; } && \
	SIDE=netlist CORNER=$(2) NETLIST=$(HANDOFF)/mud_lane/mud_lane.v SPEF=$(HANDOFF)/mud_lane/mud_lane_$(2).spef OUT=$(1)/netlist_$(2).txt \
	timeout 1800 $(HANDOFF_STA) flow/handoff/lane_ports.tcl > $(1)/netlist_$(2).log 2>&1 \
	|| { tail -n 5 $(1)/netlist_$(2).log; echo "check-handoff-view: FAIL, the $(2) netlist session stopped"; exit 1; } && \
	$(PYTHON) scripts/handoff_liberty.py compare $(1)/view_$(2).txt $(1)/netlist_$(2).txt --corner $(2) \
	  --tolerance $(HANDOFF_VIEW_TOLERANCE) $(HANDOFF_VIEW_PORTS)

check-handoff-view:
	$(handoff_need)
	@mkdir -p $(HANDOFF_CHECKS)
	@status=0; $(foreach corner,$(CORNERS),( $(call handoff_view,$(HANDOFF_CHECKS)/view,$(corner),$(HANDOFF)/mud_lane/mud_lane_$(corner).lib) ) \
	  | tee $(HANDOFF_CHECKS)/view_$(corner).txt || status=1;) exit $$status

# The clock-to-output of sum_valid is 0.3 ns longer in a copy of the slow
# view. The check must fail on that port.
check-handoff-view-fault:
	$(handoff_need)
	@mkdir -p $(HANDOFF_CHECKS)/view_fault
	$(PYTHON) scripts/handoff_fault.py liberty $(HANDOFF)/mud_lane/mud_lane_slow_1p08V_125C.lib \
	  $(HANDOFF_CHECKS)/view_fault/mud_lane_slow_1p08V_125C.lib --pin sum_valid --add 0.3
	@if ( $(call handoff_view,$(HANDOFF_CHECKS)/view_fault,slow_1p08V_125C,$(HANDOFF_CHECKS)/view_fault/mud_lane_slow_1p08V_125C.lib) ) \
	  > $(HANDOFF_CHECKS)/view_fault/check.log 2>&1; then \
	  cat $(HANDOFF_CHECKS)/view_fault/check.log; echo "check-handoff-view-fault: the slow sum_valid arc was not caught"; exit 1; fi
	@grep -Eq "^FAIL lane view slow_1p08V_125C: sum_valid max: view [0-9.]+, netlist [0-9.]+ ns \(-0\.[0-9]+\)" $(HANDOFF_CHECKS)/view_fault/check.log || { \
	  cat $(HANDOFF_CHECKS)/view_fault/check.log; echo "check-handoff-view-fault: the check failed for another reason"; exit 1; }
	@grep "sum_valid" $(HANDOFF_CHECKS)/view_fault/check.log
	@echo "check-handoff-view-fault: slow sum_valid arc caught"

# $(1) level, $(2) LEF
handoff_lef = $(PYTHON_EXE) scripts/handoff_lef_gds.py $(2) $(HANDOFF)/$(1)/$(1).gds --top $(1) --map $(HANDOFF_MAP)

check-handoff-lef:
	$(handoff_need)
	@mkdir -p $(HANDOFF_CHECKS)
	@test -n "$(PYTHON_EXE)" || { echo "check-handoff-lef: FAIL, PYTHON_EXE is not set"; exit 1; }
	@status=0; $(foreach level,$(HANDOFF_LEVELS),echo "$(level):"; $(call handoff_lef,$(level),$(HANDOFF)/$(level)/$(level).lef) \
	  | tee $(HANDOFF_CHECKS)/lef_$(level).txt || status=1;) exit $$status

# The lane's sum_valid pin is 1 um further west in a copy of its LEF.
check-handoff-lef-fault:
	$(handoff_need)
	@mkdir -p $(HANDOFF_CHECKS)/lef_fault
	@test -n "$(PYTHON_EXE)" || { echo "check-handoff-lef-fault: FAIL, PYTHON_EXE is not set"; exit 1; }
	$(PYTHON) scripts/handoff_fault.py lef $(HANDOFF)/mud_lane/mud_lane.lef $(HANDOFF_CHECKS)/lef_fault/mud_lane.lef --pin sum_valid --shift -1.0
	@if $(call handoff_lef,mud_lane,$(HANDOFF_CHECKS)/lef_fault/mud_lane.lef) > $(HANDOFF_CHECKS)/lef_fault/check.log 2>&1; then \
	  cat $(HANDOFF_CHECKS)/lef_fault/check.log; echo "check-handoff-lef-fault: the moved pin was not caught"; exit 1; fi
	@grep -q "^FAIL pin shapes: 1 pins differ .*sum_valid" $(HANDOFF_CHECKS)/lef_fault/check.log \
	  && [ $$(grep -c "^FAIL" $(HANDOFF_CHECKS)/lef_fault/check.log) -eq 1 ] || { \
	  cat $(HANDOFF_CHECKS)/lef_fault/check.log; echo "check-handoff-lef-fault: the check failed for another reason"; exit 1; }
	@grep "^FAIL" $(HANDOFF_CHECKS)/lef_fault/check.log
	@echo "check-handoff-lef-fault: moved sum_valid pin caught"

# The database's own netlists are written as the flow writes the hand-off's:
# the lane's plain netlist leaves out the fill cells, the top's keeps them.
HANDOFF_NETLIST_OPTIONS_mud_lane := -remove_cells {$(shell cat build/tech/fill_cells.txt 2>/dev/null)}
HANDOFF_NETLIST_OPTIONS_mud :=

# $(1) level
handoff_database_netlists = mkdir -p $(HANDOFF_CHECKS)/netlist && \
	DATABASE=$(HANDOFF_DATABASE_$(1)) OUT=$(HANDOFF_CHECKS)/netlist/$(1) OPTIONS="$(HANDOFF_NETLIST_OPTIONS_$(1))" \
	timeout 1800 $(HANDOFF_OPENROAD) -log $(HANDOFF_CHECKS)/netlist/$(1).log flow/handoff/netlists.tcl > /dev/null \
	|| { tail -n 5 $(HANDOFF_CHECKS)/netlist/$(1).log; echo "check-handoff-netlist: FAIL, the $(1) session stopped"; exit 1; }

check-handoff-netlist:
	$(handoff_need)
	@status=0; $(foreach level,$(HANDOFF_LEVELS),$(call handoff_database_netlists,$(level)); \
	  ( $(PYTHON) scripts/handoff_netlist.py $(HANDOFF_CHECKS)/netlist/$(level).v $(HANDOFF)/$(level)/$(level).v --label $(level).v; plain=$$?; \
	  $(PYTHON) scripts/handoff_netlist.py $(HANDOFF_CHECKS)/netlist/$(level)_power.v $(HANDOFF)/$(level)/$(level)_power.v --label $(level)_power.v \
	  && exit $$plain ) | tee $(HANDOFF_CHECKS)/netlist_$(level).txt || status=1;) exit $$status

# Two pins of one lane cell trade nets in a copy of the lane's netlist.
check-handoff-netlist-fault:
	$(handoff_need)
	@test -s $(HANDOFF_CHECKS)/netlist/mud_lane.v || { echo "check-handoff-netlist-fault: FAIL, run make check-handoff-netlist first"; exit 1; }
	@mkdir -p $(HANDOFF_CHECKS)/netlist_fault
	$(PYTHON) scripts/handoff_fault.py netlist $(HANDOFF)/mud_lane/mud_lane.v $(HANDOFF_CHECKS)/netlist_fault/mud_lane.v \
	  > $(HANDOFF_CHECKS)/netlist_fault/swapped.txt
	@if $(PYTHON) scripts/handoff_netlist.py $(HANDOFF_CHECKS)/netlist/mud_lane.v $(HANDOFF_CHECKS)/netlist_fault/mud_lane.v --label mud_lane.v \
	  > $(HANDOFF_CHECKS)/netlist_fault/check.log 2>&1; then \
	  cat $(HANDOFF_CHECKS)/netlist_fault/check.log; echo "check-handoff-netlist-fault: the swapped pins were not caught"; exit 1; fi
	@grep -q "^FAIL mud_lane.v connections: 2 pins on another net .*$$(cat $(HANDOFF_CHECKS)/netlist_fault/swapped.txt)" $(HANDOFF_CHECKS)/netlist_fault/check.log \
	  && [ $$(grep -c "^FAIL" $(HANDOFF_CHECKS)/netlist_fault/check.log) -eq 1 ] || { \
	  cat $(HANDOFF_CHECKS)/netlist_fault/check.log; echo "check-handoff-netlist-fault: the check failed for another reason"; exit 1; }
	@grep "^FAIL" $(HANDOFF_CHECKS)/netlist_fault/check.log
	@echo "check-handoff-netlist-fault: swapped pins caught"

check-handoff-spef:
	$(handoff_need)
	@mkdir -p $(HANDOFF_CHECKS)
	@status=0; $(foreach level,$(HANDOFF_LEVELS),$(PYTHON) scripts/handoff_spef.py $(HANDOFF)/$(level)/$(level).v \
	  $(foreach corner,$(CORNERS),$(call handoff_spef,$(level),$(corner))) | tee $(HANDOFF_CHECKS)/spef_$(level).txt || status=1;) exit $$status

# One wired net of the lane is left out of a copy of the typical SPEF.
check-handoff-spef-fault:
	$(handoff_need)
	@mkdir -p $(HANDOFF_CHECKS)/spef_fault
	$(PYTHON) scripts/handoff_fault.py spef $(HANDOFF)/mud_lane/mud_lane_typ_1p20V_25C.spef \
	  $(HANDOFF_CHECKS)/spef_fault/mud_lane_typ_1p20V_25C.spef > $(HANDOFF_CHECKS)/spef_fault/dropped.txt
	@if $(PYTHON) scripts/handoff_spef.py $(HANDOFF)/mud_lane/mud_lane.v $(HANDOFF_CHECKS)/spef_fault/mud_lane_typ_1p20V_25C.spef \
	  > $(HANDOFF_CHECKS)/spef_fault/check.log 2>&1; then \
	  cat $(HANDOFF_CHECKS)/spef_fault/check.log; echo "check-handoff-spef-fault: the dropped net was not caught"; exit 1; fi
	@grep -Fq "1 of the netlist's" $(HANDOFF_CHECKS)/spef_fault/check.log \
	  && grep -Fq "['$$(cat $(HANDOFF_CHECKS)/spef_fault/dropped.txt)']" $(HANDOFF_CHECKS)/spef_fault/check.log || { \
	  cat $(HANDOFF_CHECKS)/spef_fault/check.log; echo "check-handoff-spef-fault: the check failed for another reason"; exit 1; }
	@cat $(HANDOFF_CHECKS)/spef_fault/check.log
	@echo "check-handoff-spef-fault: dropped net caught"

check-handoff:
	@status=0; for check in check-handoff-view check-handoff-lef check-handoff-netlist check-handoff-spef; do \
	  $(MAKE) --no-print-directory $$check || status=1; done; exit $$status
