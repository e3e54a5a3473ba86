.PHONY: reset-x reset-x-fault scan-shift scan-shift-fault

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
# Icarus 13 cannot elaborate the concatenations of entry_phase, where they are
# indexed by the loop variable. The bench reads a copy of mud_user_params.sv
# with the same sum written as casts, and fails if the line has changed.
RESET_X_RTL := $(subst rtl/mud_user_params.sv,$(CHECKS)/rtl/mud_user_params.sv,$(RTL))
ENTRY_PHASE_CONCAT := {phase_next\[user\], 4'd0} + {{4{frequency_next\[user\]\[15\]}}, frequency_next\[user\]}
ENTRY_PHASE_CAST := (20'(phase_next[user]) << 4) + 20'(\$$signed(frequency_next[user]))

$(CHECKS)/rtl/mud_user_params.sv: rtl/mud_user_params.sv flow/checks.mk
	@mkdir -p $(@D)
	sed "s/$(ENTRY_PHASE_CONCAT)/$(ENTRY_PHASE_CAST)/" $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" -eq 1 && grep -qF '$$signed(frequency_next[user])' $@ || { echo "reset-x: FAIL, the entry_phase line of $< has changed"; rm -f $@; exit 1; }

reset-x: $(CHECKS)/rtl/mud_user_params.sv
	@test -n "$(RTL)" || { echo "reset-x: FAIL, design.json lists no RTL files"; exit 1; }
	$(call compile,$(CHECKS)/reset_x,reset_x_tb,$(KIT_MODELS) $(RESET_X_RTL) tests/reset_x/reset_x_tb.sv)
	timeout 600 vvp -n $(CHECKS)/reset_x/sim.vvp | tee $(CHECKS)/reset_x/sim.log
	@grep -q "^reset-x: PASS" $(CHECKS)/reset_x/sim.log

# The AXI4-Lite reset is released 1 ns after time zero, ahead of the first
# clock edge, so the slave is never cleared. The check must fail and name the
# slave's ready outputs.
reset-x-fault: $(CHECKS)/rtl/mud_user_params.sv
	@test -n "$(RTL)" || { echo "reset-x-fault: FAIL, design.json lists no RTL files"; exit 1; }
	$(call compile,$(CHECKS)/reset_x_fault,reset_x_tb,-P reset_x_tb.AXIL_RESET_CYCLES=0 $(KIT_MODELS) $(RESET_X_RTL) tests/reset_x/reset_x_tb.sv)
	@if timeout 600 vvp -n $(CHECKS)/reset_x_fault/sim.vvp > $(CHECKS)/reset_x_fault/sim.log 2>&1; then \
	  cat $(CHECKS)/reset_x_fault/sim.log; echo "reset-x-fault: the early release was not caught"; exit 1; fi
	@grep -q "^reset-x: cycle .*unknown:.* s_axil_awready" $(CHECKS)/reset_x_fault/sim.log || { \
	  cat $(CHECKS)/reset_x_fault/sim.log; echo "reset-x-fault: the check failed for another reason"; exit 1; }
	@grep "^reset-x: cycle 1 " $(CHECKS)/reset_x_fault/sim.log
	@echo "reset-x-fault: early AXI4-Lite release caught"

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
