.PHONY: reset-x reset-x-fault crossing-x crossing-x-fault scan-shift scan-shift-fault scan-shift-top scan-shift-top-fault flat-timing flat-timing-fault margin-table margin-table-fault rc-fit rc-fit-fault idle-power idle-power-fault

# KIT MODELS
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_MODELS := tests/reset_x/kit_models.v $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v
CHECKS := build/ownchecks

# Icarus prints a notice for every timing path of the cell models. Those are
# left in the log and kept out of the console.
compile = mkdir -p $(1) && iverilog -g2012 -I $(SRAM_MODELS) -s $(2) -o $(1)/sim.vvp $(3) > $(1)/compile.log 2>&1 \
	|| { grep -v "ifnone with an edge" $(1)/compile.log | tail -n 20; echo "$(2): compile failed"; exit 1; }

# RESET FROM X
# The bench compiles the committed RTL as it stands.
RESET_X_RTL := $(RTL)

reset-x:
	@test -n "$(RTL)" || { echo "reset-x: FAIL, design.json lists no RTL files"; exit 1; }
	$(call compile,$(CHECKS)/reset_x,reset_x_tb,$(KIT_MODELS) $(RESET_X_RTL) tests/reset_x/reset_x_tb.sv)
	timeout 600 vvp -n $(CHECKS)/reset_x/sim.vvp | tee $(CHECKS)/reset_x/sim.log
	@grep -q "^reset-x: PASS" $(CHECKS)/reset_x/sim.log

# The AXI4-Lite reset is released 1 ns after time zero, ahead of the first
# clock edge, so the slave is never cleared. The check must fail and name the
# slave's ready outputs.
reset-x-fault:
	@test -n "$(RTL)" || { echo "reset-x-fault: FAIL, design.json lists no RTL files"; exit 1; }
	$(call compile,$(CHECKS)/reset_x_fault,reset_x_tb,-P reset_x_tb.AXIL_RESET_CYCLES=0 $(KIT_MODELS) $(RESET_X_RTL) tests/reset_x/reset_x_tb.sv)
	@if timeout 600 vvp -n $(CHECKS)/reset_x_fault/sim.vvp > $(CHECKS)/reset_x_fault/sim.log 2>&1; then \
	  cat $(CHECKS)/reset_x_fault/sim.log; echo "reset-x-fault: the early release was not caught"; exit 1; fi
	@grep -q "^reset-x: cycle .*unknown:.* s_axil_awready" $(CHECKS)/reset_x_fault/sim.log || { \
	  cat $(CHECKS)/reset_x_fault/sim.log; echo "reset-x-fault: the check failed for another reason"; exit 1; }
	@grep "^reset-x: cycle 1 " $(CHECKS)/reset_x_fault/sim.log
	@echo "reset-x-fault: early AXI4-Lite release caught"

# CROSSINGS FROM X
# The first stage of each AXI4-Lite channel crossing is taken unknown for one
# cycle as a reset in the sending domain cuts the transfer, and the second
# stage resolves to 0 in one run and to 1 in the other. The last two runs
# repeat the traffic with nothing injected and must pass on any RTL, so that
# a miss is the crossing's and not the bench's. The check runs on the
# reset-crossing ECO's RTL (make eco-check CHECK=crossing-x), and its fault
# case on the committed RTL, whose AXI4-Lite channel decides from first
# stages.
CROSSING_X_RUNS := write:0:1 write:1:1 read:0:1 read:1:1 write:0:0 read:0:0

# An if on an unknown condition takes its else branch in simulation, which
# would hide the unknown. The slave is therefore simulated as Yosys reads it,
# with every branch turned into a multiplexer, and the rest as written.
CROSSING_X_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
COMMITTED_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# $(1) folder, $(2) RTL files
crossing_x_run = test -n "$(2)" || { echo "crossing-x: FAIL, no RTL files"; exit 1; }; \
	mkdir -p $(1) && yosys -q -l $(1)/yosys.log -p "read_liberty -lib $(CROSSING_X_LIB); \
	  read_slang $(filter %/mud_pkg.sv %/mud_sync.sv %/mud_clock_gate.sv,$(2)) $(filter %/mud_axil_regs.sv,$(2)) --top mud_axil_regs; \
	  hierarchy -top mud_axil_regs; proc; opt_clean; select mud_axil_regs; write_verilog -noattr -selected $(1)/mud_axil_regs.v" \
	  || { echo "crossing-x: FAIL, Yosys"; exit 1; }; \
	$(call compile,$(1),crossing_x_tb,$(KIT_MODELS) $(filter-out %/mud_axil_regs.sv,$(2)) $(1)/mud_axil_regs.v tests/crossing_x/crossing_x_tb.sv); \
	failed=0; for run in $(CROSSING_X_RUNS); do \
	  set -- $$(echo $$run | tr : " "); \
	  log=$(1)/$$1_$$2_$$3.log; \
	  timeout 600 vvp -n $(1)/sim.vvp +case=$$1 +second=$$2 +inject=$$3 > $$log 2>&1; \
	  grep "^crossing-x:" $$log | grep -v " phase reads " | sed "s|^crossing-x:|crossing-x: $$1, second $$2, inject $$3:|"; \
	  grep -q "^crossing-x: PASS" $$log || failed=1; \
	done; \
	if [ $$failed -ne 0 ]; then echo "crossing-x: FAIL"; exit 1; fi; echo "crossing-x: PASS, all six runs"

crossing-x:
	@$(call crossing_x_run,$(CHECKS)/crossing_x,$(RTL))

# The committed RTL must fail in the four injected runs, each naming an
# unknown output, and pass in the two runs without injection.
crossing-x-fault:
	@mkdir -p $(CHECKS)
	@if ( $(call crossing_x_run,$(CHECKS)/crossing_x_fault,$(COMMITTED_RTL)) ) > $(CHECKS)/crossing_x_fault.log 2>&1; then \
	  cat $(CHECKS)/crossing_x_fault.log; echo "crossing-x-fault: the first-stage decisions were not caught"; exit 1; fi
	@test $$(grep -Ec "^crossing-x: (write|read), second [01], inject 1: .*unknown" $(CHECKS)/crossing_x_fault.log) -ge 4 \
	  && test $$(grep -Ec "^crossing-x: (write|read), second 0, inject 0: PASS" $(CHECKS)/crossing_x_fault.log) -eq 2 || { \
	  cat $(CHECKS)/crossing_x_fault.log; echo "crossing-x-fault: the check failed for another reason"; exit 1; }
	@grep "inject 1: .*unknown" $(CHECKS)/crossing_x_fault.log | head -n 4
	@echo "crossing-x-fault: first-stage decisions of the committed RTL caught"

# SCAN SHIFT
# The placed netlist is read as it stands. Nothing here rebuilds it.
LANE_NETLIST := $(LANE)/place/mud_lane.v

scan-shift:
	@test -f $(LANE_NETLIST) || { echo "scan-shift: FAIL, no $(LANE_NETLIST)"; exit 1; }
	@mkdir -p $(CHECKS)/scan_shift
	$(PYTHON) scripts/scan_chains.py $(LANE_NETLIST) --log $(LANE)/place/place.log --plusargs $(CHECKS)/scan_shift/lengths.f
	$(call compile,$(CHECKS)/scan_shift,scan_shift_tb,$(KIT_MODELS) $(LANE_NETLIST) tests/scan_shift/scan_shift_tb.sv)
	timeout 1200 vvp -n $(CHECKS)/scan_shift/sim.vvp $$(cat $(CHECKS)/scan_shift/lengths.f) | tee $(CHECKS)/scan_shift/sim.log
	@grep -q "^scan-shift: PASS" $(CHECKS)/scan_shift/sim.log

# Chain 2 is cut at its middle flop in a copy of the netlist, with the lengths
# taken from the intact one. Only chain 2 may fail.
scan-shift-fault:
	@test -f $(LANE_NETLIST) || { echo "scan-shift-fault: FAIL, no $(LANE_NETLIST)"; exit 1; }
	@mkdir -p $(CHECKS)/scan_shift_fault
	$(PYTHON) scripts/scan_chains.py $(LANE_NETLIST) --plusargs $(CHECKS)/scan_shift_fault/lengths.f \
	  --cut 2 --copy $(CHECKS)/scan_shift_fault/mud_lane.v
	$(call compile,$(CHECKS)/scan_shift_fault,scan_shift_tb,$(KIT_MODELS) $(CHECKS)/scan_shift_fault/mud_lane.v tests/scan_shift/scan_shift_tb.sv)
	@if timeout 1200 vvp -n $(CHECKS)/scan_shift_fault/sim.vvp $$(cat $(CHECKS)/scan_shift_fault/lengths.f) \
	  > $(CHECKS)/scan_shift_fault/sim.log 2>&1; then \
	  cat $(CHECKS)/scan_shift_fault/sim.log; echo "scan-shift-fault: the cut link was not caught"; exit 1; fi
	@grep -Eq "^scan-shift: chain 2, [0-9]+ flops, [1-9][0-9]* of 256 bits wrong" $(CHECKS)/scan_shift_fault/sim.log \
	  && [ $$(grep -Ec "^scan-shift: chain [013], [0-9]+ flops, 0 of 256 bits wrong" $(CHECKS)/scan_shift_fault/sim.log) -eq 3 ] || { \
	  cat $(CHECKS)/scan_shift_fault/sim.log; echo "scan-shift-fault: the check failed for another reason"; exit 1; }
	@grep "^scan-shift: chain" $(CHECKS)/scan_shift_fault/sim.log
	@echo "scan-shift-fault: cut link in chain 2 caught"

# The top's own chains (scan ports 16 to 18) on its final netlist, with the
# lanes as their final netlists.
TOP_SCAN_NETLIST := $(TOP)/final/mud.v
TOP_SCAN_LOG := $(TOP)/place/place.log
TOP_SCAN_MODELS := tests/reset_x/kit_models.v $(CELL_MODELS)/sg13g2_udp.v $(CHECKS)/flop_models.v $(LANE)/abstract/mud_lane.v

# The kit's cell models have zero delays, and a chain that runs from clk
# flops into axil_clk flops, behind the gate and more tree stages, lost bits
# to the race. The flops' outputs get 0.1 ns in a build copy of the models.
$(CHECKS)/flop_models.v: $(CELL_MODELS)/sg13g2_stdcell.v flow/checks.mk
	@mkdir -p $(@D)
	sed -e 's/buf (Q, int_fwire_IQ);/buf #0.1 (Q, int_fwire_IQ);/' -e 's/buf (Q_N, int_fwire_IQN);/buf #0.1 (Q_N, int_fwire_IQN);/' $< > $@
	@test $$(grep -c "buf #0.1 (Q, int_fwire_IQ);" $@) -ge 14 || { rm $@; echo "scan-shift-top: FAIL, the flop models have changed"; exit 1; }
TOP_CHAINS := --chains 3 --first 16

scan-shift-top: $(CHECKS)/flop_models.v
	@test -f $(TOP_SCAN_NETLIST) || { echo "scan-shift-top: FAIL, no $(TOP_SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(CHECKS)/scan_shift_top
	$(PYTHON) scripts/scan_chains.py $(TOP_SCAN_NETLIST) $(TOP_CHAINS) --log $(TOP_SCAN_LOG) --plusargs $(CHECKS)/scan_shift_top/lengths.f
	$(call compile,$(CHECKS)/scan_shift_top,scan_shift_top_tb,$(TOP_SCAN_MODELS) $(TOP_SCAN_NETLIST) tests/scan_shift/scan_shift_top_tb.sv)
	timeout 3600 vvp -n $(CHECKS)/scan_shift_top/sim.vvp $$(cat $(CHECKS)/scan_shift_top/lengths.f) | tee $(CHECKS)/scan_shift_top/sim.log
	@grep -q "^scan-shift: PASS" $(CHECKS)/scan_shift_top/sim.log

# Chain 17 (the second of the three) is cut at its middle flop in a copy of
# the netlist. Only chain 17 may fail.
scan-shift-top-fault: $(CHECKS)/flop_models.v
	@test -f $(TOP_SCAN_NETLIST) || { echo "scan-shift-top-fault: FAIL, no $(TOP_SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(CHECKS)/scan_shift_top_fault
	$(PYTHON) scripts/scan_chains.py $(TOP_SCAN_NETLIST) $(TOP_CHAINS) --plusargs $(CHECKS)/scan_shift_top_fault/lengths.f \
	  --cut 1 --copy $(CHECKS)/scan_shift_top_fault/mud.v
	$(call compile,$(CHECKS)/scan_shift_top_fault,scan_shift_top_tb,$(TOP_SCAN_MODELS) $(CHECKS)/scan_shift_top_fault/mud.v tests/scan_shift/scan_shift_top_tb.sv)
	@if timeout 3600 vvp -n $(CHECKS)/scan_shift_top_fault/sim.vvp $$(cat $(CHECKS)/scan_shift_top_fault/lengths.f) \
	  > $(CHECKS)/scan_shift_top_fault/sim.log 2>&1; then \
	  cat $(CHECKS)/scan_shift_top_fault/sim.log; echo "scan-shift-top-fault: the cut link was not caught"; exit 1; fi
	@grep -Eq "^scan-shift: chain 17, [0-9]+ flops, [1-9][0-9]* of 256 bits wrong" $(CHECKS)/scan_shift_top_fault/sim.log \
	  && [ $$(grep -Ec "^scan-shift: chain 1[68], [0-9]+ flops, 0 of 256 bits wrong" $(CHECKS)/scan_shift_top_fault/sim.log) -eq 2 ] || { \
	  cat $(CHECKS)/scan_shift_top_fault/sim.log; echo "scan-shift-top-fault: the check failed for another reason"; exit 1; }
	@grep "^scan-shift: chain" $(CHECKS)/scan_shift_top_fault/sim.log
	@echo "scan-shift-top-fault: cut link in chain 17 caught"

# FLAT TIMING
# Both levels' routed netlists and parasitics, with every lane copy read as
# its netlist. Each corner is timed in a session of its own, because with
# several corners loaded a generated clock's latency mixes them. CORNER in a
# SPEF path stands for the corner's name. Besides the core skew, every part
# (the top and each lane) must keep its clk registers within 0.25 ns of the
# top's own mean arrival, in a window report of each corner.
STA := sta -no_init -no_splash -threads 4 -exit
FLAT_TOP_NETLIST ?= $(TOP)/final/mud.v
FLAT_TOP_SPEF ?= $(TOP)/final/mud_CORNER.spef
FLAT_LANE_NETLIST ?= $(LANE)/abstract/mud_lane.v
FLAT_LANE_SPEF ?= $(LANE)/abstract/mud_lane_CORNER.spef
FLAT_CORNERS := slow_1p08V_125C fast_1p32V_m40C
FLAT := $(CHECKS)/flat_timing

# $(1) folder, $(2) corner, $(3) top SPEF
flat_session = CORNER=$(2) REPORT=$(1)/$(2).rpt WINDOW_REPORT=$(1)/$(2)_window.rpt TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(3) \
	LANE_NETLIST=$(FLAT_LANE_NETLIST) LANE_SPEF=$(subst CORNER,$(2),$(FLAT_LANE_SPEF)) TOP_SDC=constraints/mud.func.sdc \
	timeout 3600 $(STA) flow/checks/flat_timing.tcl > $(1)/$(2).log 2>&1 \
	|| { tail -n 5 $(1)/$(2).log; rm -f $(1)/$(2).rpt $(1)/$(2)_window.rpt; echo "flat-timing: FAIL, the $(2) session stopped"; exit 1; }

# $(1) folder, $(2) corners
flat_windows = for corner in $(2); do \
	  test -s $(1)/$${corner}_window.rpt || { echo "flat-timing: FAIL, no window report for $$corner"; exit 1; }; \
	  cat $(1)/$${corner}_window.rpt; echo; done; \
	! grep -q "^flat-timing window: FAIL" $(addprefix $(1)/,$(addsuffix _window.rpt,$(2)))

flat-timing:
	@rm -rf $(FLAT) && mkdir -p $(FLAT)
	@$(call flat_session,$(FLAT),slow_1p08V_125C,$(subst CORNER,slow_1p08V_125C,$(FLAT_TOP_SPEF)))
	@$(call flat_session,$(FLAT),fast_1p32V_m40C,$(subst CORNER,fast_1p32V_m40C,$(FLAT_TOP_SPEF)))
	@status=0; $(call flat_windows,$(FLAT),$(FLAT_CORNERS)) || status=1; \
	$(PYTHON) scripts/flat_timing.py $(FLAT) $(FLAT_CORNERS) \
	  --inputs "$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_LANE_NETLIST) $(FLAT_LANE_SPEF)" || status=1; \
	if [ $$status -ne 0 ]; then grep -h "^flat-timing window: FAIL" $(FLAT)/*_window.rpt; exit 1; fi

# The top's wire to the clock pin of u_lane_3 gets 100 times its resistance
# and capacitance in a copy of the slow SPEF. The check must fail on skew,
# with the latest register in that lane, and on that lane's window.
flat-timing-fault:
	@rm -rf $(FLAT)_fault && mkdir -p $(FLAT)_fault
	$(PYTHON) scripts/spef_fault.py $(subst CORNER,slow_1p08V_125C,$(FLAT_TOP_SPEF)) $(FLAT)_fault/mud.spef \
	  --pin u_lane_3:clk --scale 100
	@$(call flat_session,$(FLAT)_fault,slow_1p08V_125C,$(FLAT)_fault/mud.spef)
	@if $(PYTHON) scripts/flat_timing.py $(FLAT)_fault slow_1p08V_125C > $(FLAT)_fault/check.log 2>&1; then \
	  cat $(FLAT)_fault/check.log; echo "flat-timing-fault: the slow lane clock was not caught"; exit 1; fi
	@grep -Eq "^slow_1p08V_125C +core skew +[0-9.]+ +<= 0.6 +FAIL +.* to u_lane_3/" $(FLAT)_fault/check.log || { \
	  cat $(FLAT)_fault/check.log; echo "flat-timing-fault: the check failed for another reason"; exit 1; }
	@if ( $(call flat_windows,$(FLAT)_fault,slow_1p08V_125C) ) > $(FLAT)_fault/window.log 2>&1; then \
	  cat $(FLAT)_fault/window.log; echo "flat-timing-fault: the window of u_lane_3 was not caught"; exit 1; fi
	@grep -Eq "^u_lane_3 +[0-9]+ +[-+][0-9.]+ +[-+][0-9.]+ +FAIL " $(FLAT)_fault/window.log \
	  && grep -q "^flat-timing window: FAIL, slow_1p08V_125C .*u_lane_3 " $(FLAT)_fault/window.log || { \
	  cat $(FLAT)_fault/window.log; echo "flat-timing-fault: the window check failed for another reason"; exit 1; }
	@grep "core skew" $(FLAT)_fault/check.log
	@grep "^u_lane_3 " $(FLAT)_fault/window.log
	@echo "flat-timing-fault: slow lane clock caught"

# MARGIN TABLE
# Each level's placement, tree and global-route databases, each timed on
# the estimate that the stage reports with, against the routed database
# before any ECO with its extracted parasitics. Each level, stage and
# corner is timed in a session of its own, and the top with the lane
# views. The table ($(MARGIN)/report.txt) is the one kept under
# runs/margins/ for each full run.
MARGIN := $(CHECKS)/margin_table
MARGIN_CORNERS := slow_1p08V_125C fast_1p32V_m40C
MARGIN_STAGES := place cts grt routed
MARGIN_WORST := 100
MARGIN_ROOT_mud_lane ?= $(LANE)
MARGIN_ROOT_mud ?= $(TOP)

# $(1) folder, $(2) level, $(3) stage, $(4) corner
margin_session = mkdir -p $(1)/$(2) && LEVEL=$(2) STAGE=$(3) CORNER=$(4) WORST=$(MARGIN_WORST) REPORT=$(1)/$(2)/$(3)_$(4).txt \
	DATABASE=$(MARGIN_ROOT_$(2))/$(if $(filter routed,$(3)),drt,$(3))/$(2).odb SPEF=$(MARGIN_ROOT_$(2))/drt/spef/$(2)_$(4).spef \
	SDC=constraints/$(2).func.sdc RC_FILE=$(RC_FIT_RC) LANE_VIEWS=$(LANE_VIEWS) \
	timeout 3600 $(OPENROAD_CHECK) -log $(1)/$(2)/$(3)_$(4).log flow/checks/level_timing.tcl > /dev/null \
	|| { rm -f $(1)/$(2)/$(3)_$(4).txt; grep -h "FAIL\|ERROR" $(1)/$(2)/$(3)_$(4).log || tail -n 3 $(1)/$(2)/$(3)_$(4).log; };

margin-table:
	@rm -rf $(MARGIN) && mkdir -p $(MARGIN)
	@$(foreach level,mud_lane mud,$(foreach stage,$(MARGIN_STAGES),$(foreach corner,$(MARGIN_CORNERS),\
	  $(call margin_session,$(MARGIN),$(level),$(stage),$(corner)))))
	@$(PYTHON) scripts/margin_table.py $(MARGIN)/report.txt --worst $(MARGIN_WORST) --corners $(MARGIN_CORNERS) \
	  --level mud_lane $(MARGIN)/mud_lane --level mud $(MARGIN)/mud \
	  --source "$(LANE)/drt and $(TOP)/drt with their drt/spef SPEFs"

# A copy of the lane's sessions in which every extracted setup slack at the
# slow corner is 5 ns worse. The three setup rows of that corner must fail,
# and the hold rows must read as in the intact table.
margin-table-fault:
	@test -f $(MARGIN)/mud_lane/routed_slow_1p08V_125C.txt \
	  || { echo "margin-table-fault: FAIL, no lane sessions, run make margin-table first"; exit 1; }
	@rm -rf $(MARGIN)_fault && mkdir -p $(MARGIN)_fault/mud_lane
	@cp $(MARGIN)/mud_lane/*_slow_1p08V_125C.txt $(MARGIN)_fault/mud_lane/
	@awk '($$1 == "slack" || $$1 == "path") && $$2 == "setup" { $$4 = sprintf("%.4f", $$4 - 5) } { print }' \
	  $(MARGIN)/mud_lane/routed_slow_1p08V_125C.txt > $(MARGIN)_fault/mud_lane/routed_slow_1p08V_125C.txt
	@$(PYTHON) scripts/margin_table.py $(MARGIN)_fault/intact.txt --worst $(MARGIN_WORST) --corners slow_1p08V_125C \
	  --level mud_lane $(MARGIN)/mud_lane > /dev/null || true
	@if $(PYTHON) scripts/margin_table.py $(MARGIN)_fault/report.txt --worst $(MARGIN_WORST) --corners slow_1p08V_125C \
	  --level mud_lane $(MARGIN)_fault/mud_lane > $(MARGIN)_fault/check.log 2>&1; then \
	  cat $(MARGIN)_fault/check.log; echo "margin-table-fault: the worse extracted setup was not caught"; exit 1; fi
	@test $$(grep -Ec "^mud_lane +setup +(place|cts|grt) +slow_1p08V_125C +[0-9]+ +-[0-9.]+ .* FAIL " $(MARGIN)_fault/check.log) -eq 3 \
	  && diff <(grep "^mud_lane *hold" $(MARGIN)_fault/intact.txt) <(grep "^mud_lane *hold" $(MARGIN)_fault/check.log) > /dev/null \
	  && [ $$(grep -c "^mud_lane *hold" $(MARGIN)_fault/check.log) -eq 3 ] || { \
	  cat $(MARGIN)_fault/check.log; echo "margin-table-fault: the check failed for another reason"; exit 1; }
	@grep "^mud_lane *setup" $(MARGIN)_fault/check.log
	@echo "margin-table-fault: worse extracted setup caught"

# RC FIT
# Each level's lines of the flow's layer RC, at each corner, on the level's
# global-routed database, against that corner's SPEF of the routed level.
# Each level and corner is estimated in a session of its own, which applies
# only those lines of the table and writes each net's estimated wire on
# each layer as well. The routed lane's SPEFs are those of its hand-off and
# the top's those of its final stage, both scaled from nominal by 1.12,
# 1.00 and 0.88. Each net over 100 um of routed wire counts on the layer
# that holds most of its estimated wire, and nets whose pins the ECO
# changed are left out. A report per level and corner keeps the layer and
# wire tables that scripts/layer_rc_fit.py reads back, with --measured-with
# set to the table that the run used.
OPENROAD_CHECK := openroad -no_init -threads 4 -exit
RC_FIT := $(CHECKS)/rc_fit
RC_FIT_RC_mud_lane ?= build/tech/rc_mud_lane.tcl
RC_FIT_RC_mud ?= build/tech/rc_mud.tcl
RC_FIT_LEVELS := mud_lane mud
RC_FIT_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
RC_FIT_ESTIMATE_DB_mud_lane ?= $(LANE)/grt/mud_lane.odb
RC_FIT_ESTIMATE_DB_mud ?= $(TOP)/grt/mud.odb
RC_FIT_DEF_mud_lane ?= $(LANE)/final/mud_lane.def
RC_FIT_DEF_mud ?= $(TOP)/final/mud.def
RC_FIT_SPEF_mud_lane ?= $(FLAT_LANE_SPEF)
RC_FIT_SPEF_mud ?= $(FLAT_TOP_SPEF)

# The margin table's sessions name RC_FIT_RC inside their loop over levels,
# so it expands to the lines of the level at hand.
RC_FIT_RC = $(RC_FIT_RC_$(level))

# $(1) folder, $(2) level, $(3) corner, $(4) database, $(5) RC file
rc_estimate = mkdir -p $(1) && LEVEL=$(2) CORNER=$(3) DATABASE=$(4) RC_FILE=$(5) OUT=$(1) LANE_VIEWS=$(LANE_VIEWS) \
	timeout 1800 $(OPENROAD_CHECK) -log $(1)/estimate.log flow/checks/rc_fit.tcl > /dev/null \
	&& test -s $(1)/estimate.spef && test -s $(1)/lengths.txt \
	|| { grep -h "FAIL\|ERROR" $(1)/estimate.log; echo "rc-fit: FAIL, $(2) $(3), the estimate session stopped"; false; }

# $(1) level, $(2) corner
rc_fit_pair = \
	if $(call rc_estimate,$(RC_FIT)/$(1)_$(2),$(1),$(2),$(RC_FIT_ESTIMATE_DB_$(1)),$(RC_FIT_RC_$(1))); then \
	  $(PYTHON) scripts/rc_fit.py $(RC_FIT)/$(1)_$(2).txt --level $(1) --corner $(2) \
	    --estimate $(RC_FIT)/$(1)_$(2)/estimate.spef --reference $(subst CORNER,$(2),$(RC_FIT_SPEF_$(1))) \
	    --lengths $(RC_FIT)/$(1)_$(2)/lengths.txt --def $(RC_FIT_DEF_$(1)) \
	    --title "global-route estimate of $(RC_FIT_ESTIMATE_DB_$(1)) with the $(2) lines of $(RC_FIT_RC_$(1))\
	against $(subst CORNER,$(2),$(RC_FIT_SPEF_$(1))), lengths from $(RC_FIT_DEF_$(1))" || status=1; \
	else status=1; fi; echo;

rc-fit:
	@rm -rf $(RC_FIT) && mkdir -p $(RC_FIT)
	@status=0; \
	$(foreach level,$(RC_FIT_LEVELS),$(foreach corner,$(RC_FIT_CORNERS),$(call rc_fit_pair,$(level),$(corner)))) \
	if [ $$status -eq 0 ]; then echo "rc-fit: PASS, every layer within 10% at every corner of $(RC_FIT_LEVELS)"; \
	else echo "rc-fit: FAIL, see the reports in $(RC_FIT)"; exit 1; fi

# Metal3 gets 30% more capacitance and 30% more resistance at the slow
# corner in a copy of the lane's layer RC, against the estimate with the
# flow's own. Metal3 must fail in both tables.
rc-fit-fault:
	@rm -rf $(RC_FIT)_fault && mkdir -p $(RC_FIT)_fault
	@test -f $(RC_FIT_RC_mud_lane) || { echo "rc-fit-fault: FAIL, no $(RC_FIT_RC_mud_lane)"; exit 1; }
	@awk '/^set_layer_rc -corner slow_1p08V_125C -layer Metal3 / { for (i = 1; i < NF; i++) if ($$i == "-capacitance" || $$i == "-resistance") { $$(i + 1) = $$(i + 1) * 1.3; found++ } } \
	  { print } END { exit found != 2 }' $(RC_FIT_RC_mud_lane) > $(RC_FIT)_fault/rc.tcl \
	  || { echo "rc-fit-fault: FAIL, no slow Metal3 capacitance and resistance in $(RC_FIT_RC_mud_lane)"; exit 1; }
	@$(call rc_estimate,$(RC_FIT)_fault/reference,mud_lane,slow_1p08V_125C,$(RC_FIT_ESTIMATE_DB_mud_lane),$(RC_FIT_RC_mud_lane)) || exit 1
	@$(call rc_estimate,$(RC_FIT)_fault/scaled,mud_lane,slow_1p08V_125C,$(RC_FIT_ESTIMATE_DB_mud_lane),$(RC_FIT)_fault/rc.tcl) || exit 1
	@if $(PYTHON) scripts/rc_fit.py $(RC_FIT)_fault/report.txt --level mud_lane --corner slow_1p08V_125C \
	  --estimate $(RC_FIT)_fault/scaled/estimate.spef --reference $(RC_FIT)_fault/reference/estimate.spef \
	  --lengths $(RC_FIT)_fault/scaled/lengths.txt > $(RC_FIT)_fault/check.log 2>&1; then \
	  cat $(RC_FIT)_fault/check.log; echo "rc-fit-fault: the Metal3 error was not caught"; exit 1; fi
	@test "$$(grep -Ec "^Metal3 +[0-9]+ +\+[0-9.]+% +[0-9.]+% +10% +FAIL$$" $(RC_FIT)_fault/check.log)" = 2 || { \
	  cat $(RC_FIT)_fault/check.log; echo "rc-fit-fault: the check failed for another reason"; exit 1; }
	@cat $(RC_FIT)_fault/check.log
	@echo "rc-fit-fault: Metal3 capacitance and resistance errors caught"

# IDLE POWER
# The workload run of the top-level bench, on the netlists of both levels
# in Verilator with zero-delay cells from the typical Liberty. The RTL run of
# the same bench gives the windows: the bench's idle stretch after the
# read-out, and as long a stretch at the middle of the second record. Each
# window is a run of its own that records a SAIF, and OpenSTA turns it into
# power at the typical corner. SRAMs are left out of the figure. Pins that
# STA holds constant and the SAIF misses are annotated with zero activity,
# and the pins still without activity are counted by cell pin in power.rpt.
IDLE := $(CHECKS)/idle_power
IDLE_TOP_NETLIST ?= $(FLAT_TOP_NETLIST)
IDLE_LANE_NETLIST ?= $(FLAT_LANE_NETLIST)
IDLE_TOP_SPEF ?= $(subst CORNER,typ_1p20V_25C,$(FLAT_TOP_SPEF))
IDLE_LANE_SPEF ?= $(subst CORNER,typ_1p20V_25C,$(FLAT_LANE_SPEF))
IDLE_CELL_LIB = $(shell awk '$$2 == "tech(cell_lib,typ_1p20V_25C)" { print $$3 }' build/tech/setup.tcl)
CLOCK_PERIOD := 8.6806
VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 +define+FUNCTIONAL -I$(SRAM_MODELS)
SIM_MODELS := $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	tests/idle_power/sg13g2_slgcp_1.v
BENCH := tb/mud_axil_checker.sv tb/mud_tb.sv

# Yosys leaves out the clock gates, whose Liberty function is a state
# table, so tests/idle_power holds a model of the one that the design uses.
$(IDLE)/cells.v: $(IDLE_CELL_LIB)
	@mkdir -p $(@D)
	@test -f "$(IDLE_CELL_LIB)" || { echo "idle-power: FAIL, no typical cell Liberty"; exit 1; }
	$(YOSYS) -p "read_liberty -ignore_miss_func $(IDLE_CELL_LIB); write_verilog -noattr $@"
	@! grep -q "^module sg13g2_slgcp_1(" $@ || { rm $@; echo "idle-power: FAIL, Yosys now models sg13g2_slgcp_1"; exit 1; }

# RTL run of the workload, which gives the windows.
$(IDLE)/rtl/sim: $(RTL) $(BENCH) $(SIM_MODELS)
	@mkdir -p $(@D)
	$(VERILATOR) --top-module mud_tb $(SIM_MODELS) $(RTL) $(BENCH) --Mdir $(@D) -o sim > $(@D)/build.log 2>&1 \
	  || { tail -n 5 $(@D)/build.log; echo "idle-power: FAIL, RTL build"; exit 1; }

$(IDLE)/windows.txt: $(IDLE)/rtl/sim
	timeout 600 $< +test=workload +period_ns=$(CLOCK_PERIOD) > $(IDLE)/rtl.log 2>&1 || true
	$(PYTHON) scripts/idle_power.py windows $(IDLE)/rtl.log --period $(CLOCK_PERIOD) > $@ || { cat $@; rm $@; exit 1; }

# $(1) folder, $(2) netlist of the top
gate_build = mkdir -p $(1)/gates && $(VERILATOR) --trace-saif --trace-underscore --top-module power_window \
	tests/idle_power/trace.vlt $(SIM_MODELS) $(IDLE)/cells.v rtl/mud_pkg.sv $(IDLE_LANE_NETLIST) $(2) $(BENCH) \
	tests/idle_power/power_window.sv --Mdir $(1)/gates -o sim > $(1)/gates/build.log 2>&1 \
	|| { tail -n 5 $(1)/gates/build.log; echo "idle-power: FAIL, netlist build"; exit 1; }

GATE_INPUTS := $(IDLE)/cells.v $(IDLE_LANE_NETLIST) $(SIM_MODELS) $(BENCH) tests/idle_power/power_window.sv tests/idle_power/trace.vlt

$(IDLE)/gates/sim: $(GATE_INPUTS) $(IDLE_TOP_NETLIST)
	$(call gate_build,$(IDLE),$(IDLE_TOP_NETLIST))

# $(1) folder, $(2) netlist of the top, $(3) windows, $(4) netlist binary,
# $(5) the windows to simulate
idle_power_run = \
	for window in $(5); do \
	  timeout 3600 $(4) +test=workload +period_ns=$(CLOCK_PERIOD) \
	    +window_start_ns=$$(awk -v w=$$window '$$1 == w { print $$2 }' $(3)) \
	    +window_end_ns=$$(awk -v w=$$window '$$1 == w { print $$3 }' $(3)) \
	    +saif=$(1)/$$window.saif > $(1)/$$window.log 2>&1 & \
	done; wait; \
	for window in $(5); do \
	  grep -q "^power window: closed" $(1)/$$window.log \
	    || { tail -n 5 $(1)/$$window.log; echo "idle-power: FAIL, the $$window run ended before its window closed"; exit 1; }; \
	  $(PYTHON) scripts/idle_power.py duration $(1)/$$window.saif \
	    $$(awk -v w=$$window '$$1 == w { print $$2, $$3 }' $(3)) || exit 1; \
	done; \
	OUT=$(1) TOP_NETLIST=$(2) LANE_NETLIST=$(IDLE_LANE_NETLIST) TOP_SPEF=$(IDLE_TOP_SPEF) LANE_SPEF=$(IDLE_LANE_SPEF) \
	  TOP_SDC=constraints/mud.func.sdc LOAD_SAIF=$(1)/load.saif IDLE_SAIF=$(1)/idle.saif SAIF_SCOPE=power_window/bench/dut \
	  timeout 3600 $(STA) flow/checks/idle_power.tcl > $(1)/power.log 2>&1 \
	  || { grep -h "FAIL" $(1)/power.log || tail -n 5 $(1)/power.log; echo "idle-power: FAIL, the power session stopped"; exit 1; }; \
	$(PYTHON) scripts/idle_power.py report $(1)/report.txt --power $(1)/power.rpt --rtl-log $(IDLE)/rtl.log \
	  --load-log $(1)/load.log --idle-log $(1)/idle.log --windows $(3) \
	  --inputs "$(2) $(IDLE_LANE_NETLIST), wires $(IDLE_TOP_SPEF) $(IDLE_LANE_SPEF)"

idle-power: $(IDLE)/gates/sim $(IDLE)/windows.txt
	@$(call idle_power_run,$(IDLE),$(IDLE_TOP_NETLIST),$(IDLE)/windows.txt,$(IDLE)/gates/sim,load idle)

# The idle window is moved into the third record, for 2,048 cycles, in a
# copy of the windows. The load window and its activity are the intact
# run's. The check must fail on the idle share.
idle-power-fault:
	@test -f $(IDLE)/load.saif -a -f $(IDLE)/load.log -a -f $(IDLE)/windows.txt \
	  || { echo "idle-power-fault: FAIL, run make idle-power first"; exit 1; }
	@rm -rf $(IDLE)_fault && mkdir -p $(IDLE)_fault
	@cp $(IDLE)/load.saif $(IDLE)/load.log $(IDLE)_fault/
	@awk '$$1 == "load" { print; start = $$3 + 0.5 * ($$3 - $$2); printf "idle %.1f %.1f\n", start, start + 2048 * $(CLOCK_PERIOD) }' \
	  $(IDLE)/windows.txt > $(IDLE)_fault/windows.txt
	@test $$(wc -l < $(IDLE)_fault/windows.txt) -eq 2 || { echo "idle-power-fault: FAIL, no load window"; exit 1; }
	@if ( $(call idle_power_run,$(IDLE)_fault,$(IDLE_TOP_NETLIST),$(IDLE)_fault/windows.txt,$(IDLE)/gates/sim,idle) ) \
	  > $(IDLE)_fault/check.log 2>&1; then \
	  cat $(IDLE)_fault/check.log; echo "idle-power-fault: the busy idle window was not caught"; exit 1; fi
	@grep -Eq "^idle-power: FAIL, idle [0-9.]+% of load$$" $(IDLE)_fault/check.log || { \
	  cat $(IDLE)_fault/check.log; echo "idle-power-fault: the check failed for another reason"; exit 1; }
	@grep "^idle over load" $(IDLE)_fault/check.log
	@echo "idle-power-fault: busy idle window caught"
