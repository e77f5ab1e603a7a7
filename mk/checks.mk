# Own checks of the targets that sign-off does not measure
#   make own-checks        every check, one line each and a count
#   make check-vt | check-trunk | check-clock-slew | check-reset-sim | check-floorplan | check-scan
# Each check first runs its bad input from tests/cases and must see it fail.

CHECKS_DIR := build/checks
CHECKS_THREADS ?= 2
CHECK_OPENROAD := openroad -exit -no_init -threads $(CHECKS_THREADS)
OWN_CHECKS := check-vt check-trunk check-clock-slew check-reset-sim check-floorplan check-scan check-gate-hold

.PHONY: own-checks $(OWN_CHECKS) check-gate-hold

own-checks:
	@mkdir -p $(CHECKS_DIR)
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$check > $(CHECKS_DIR)/$$check.log 2>&1; \
	  status=$$?; \
	  line=$$(grep "^$$check: \(PASS\|FAIL\)" $(CHECKS_DIR)/$$check.log | tail -1); \
	  [ -n "$$line" ] || line="$$check: FAIL no result, see $(CHECKS_DIR)/$$check.log"; \
	  if [ $$status -ne 0 ] && echo "$$line" | grep -q ": PASS"; then line="$$check: FAIL make stopped, see $(CHECKS_DIR)/$$check.log"; fi; \
	  echo "$$line ($$(( $$(date +%s) - start )) s)"; \
	  if echo "$$line" | grep -q ": PASS"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Vt mix
# The latest stage database; the bad input is a copy with LVT cells swapped
# for SLVT until SLVT is 33%.
VT_MIX_DB ?= $(firstword $(wildcard $(BUILD)/6_final.odb $(BUILD)/5_route.odb $(BUILD)/4_cts.odb $(BUILD)/3_place.odb))

check-vt:
	@mkdir -p $(CHECKS_DIR)/vt_mix
	@[ -n "$(VT_MIX_DB)" ] || { echo "check-vt: FAIL no database in $(BUILD)"; exit 1; }
	@VT_SWAP_IN=$(VT_MIX_DB) VT_SWAP_OUT=$(CHECKS_DIR)/vt_mix/slvt_swap.odb \
	  $(CHECK_OPENROAD) tests/cases/vt_mix_slvt_swap.tcl > $(CHECKS_DIR)/vt_mix/slvt_swap.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/vt_mix/slvt_swap.log; echo "check-vt: FAIL the bad input was not written"; exit 1; }
	@if VT_MIX_DB=$(CHECKS_DIR)/vt_mix/slvt_swap.odb $(CHECK_OPENROAD) checks/vt_mix.tcl > $(CHECKS_DIR)/vt_mix/bad.log 2>&1; then \
	  grep "^vt_mix:" $(CHECKS_DIR)/vt_mix/bad.log; echo "check-vt: FAIL the 33% SLVT copy passed"; exit 1; fi
	@grep -q "^vt_mix: FAIL SLVT 33.0%" $(CHECKS_DIR)/vt_mix/bad.log \
	  || { tail -5 $(CHECKS_DIR)/vt_mix/bad.log; echo "check-vt: FAIL the bad input failed for another reason"; exit 1; }
	@echo "check-vt: bad input refused: $$(grep '^vt_mix: FAIL' $(CHECKS_DIR)/vt_mix/bad.log)"
	@VT_MIX_DB=$(VT_MIX_DB) $(CHECK_OPENROAD) checks/vt_mix.tcl > $(CHECKS_DIR)/vt_mix/check.log 2>&1; \
	  status=$$?; \
	  grep "^vt_mix:" $(CHECKS_DIR)/vt_mix/check.log; \
	  result=$$(grep "^vt_mix: \(PASS\|FAIL\)" $(CHECKS_DIR)/vt_mix/check.log | sed 's/^vt_mix: //'); \
	  [ -n "$$result" ] || result="FAIL no result from checks/vt_mix.tcl"; \
	  [ $$status -eq 0 ] || result=$$(echo "$$result" | sed 's/^PASS/FAIL/'); \
	  echo "check-vt: $$result"; \
	  [ $$status -eq 0 ]

# Clock trunk layers
# The check reads the routed database. Its bad input is a copy of that
# database, or of the clock stage's before routing, with the clk port net
# wired on M2 and M3.
TRUNK_DB ?= $(firstword $(wildcard $(BUILD)/6_final.odb $(BUILD)/5_route.odb))
TRUNK_REPORT ?= $(CHECKS_DIR)/trunk_layers.rpt
TRUNK_BAD_BASE := $(firstword $(TRUNK_DB) $(wildcard $(BUILD)/4_cts.odb))

check-trunk:
	@mkdir -p $(CHECKS_DIR)/trunk
	@[ -n "$(TRUNK_BAD_BASE)" ] || { echo "check-trunk: FAIL no database for the bad input in $(BUILD)"; exit 1; }
	@TRUNK_LOW_IN=$(TRUNK_BAD_BASE) TRUNK_LOW_OUT=$(CHECKS_DIR)/trunk/low_layers.odb \
	  $(CHECK_OPENROAD) tests/cases/trunk_low_layers.tcl > $(CHECKS_DIR)/trunk/low_layers.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/trunk/low_layers.log; echo "check-trunk: FAIL the bad input was not written"; exit 1; }
	@if TRUNK_DB=$(CHECKS_DIR)/trunk/low_layers.odb TRUNK_REPORT=$(CHECKS_DIR)/trunk/low_layers.rpt \
	    $(CHECK_OPENROAD) checks/trunk_layers.tcl > $(CHECKS_DIR)/trunk/bad.log 2>&1; then \
	  echo "check-trunk: FAIL the clk net on M2 and M3 passed"; exit 1; fi
	@grep -qx "trunk_layers: under 90.0%: clk" $(CHECKS_DIR)/trunk/bad.log \
	  || { tail -5 $(CHECKS_DIR)/trunk/bad.log; echo "check-trunk: FAIL the bad input failed for another reason"; exit 1; }
	@echo "check-trunk: bad input refused: $$(grep ' clk$$' $(CHECKS_DIR)/trunk/low_layers.rpt | head -1 | awk '{print "clk", $$1, "on M5 to M7 of", $$2, "um"}')"
	@$(if $(TRUNK_DB),TRUNK_DB=$(TRUNK_DB)) TRUNK_REPORT=$(TRUNK_REPORT) $(CHECK_OPENROAD) checks/trunk_layers.tcl > $(CHECKS_DIR)/trunk/check.log 2>&1; \
	  status=$$?; \
	  grep "^trunk_layers:" $(CHECKS_DIR)/trunk/check.log; \
	  result=$$(grep "^trunk_layers: \(PASS\|FAIL\)" $(CHECKS_DIR)/trunk/check.log | sed 's/^trunk_layers: //'); \
	  [ -n "$$result" ] || result="FAIL no result from checks/trunk_layers.tcl"; \
	  [ $$status -eq 0 ] || result=$$(echo "$$result" | sed 's/^PASS/FAIL/'); \
	  echo "check-trunk: $$result"; \
	  [ $$status -eq 0 ]

# Clock transitions at SS
# The final database with its extracted parasitics. The bad input is a copy
# of that database with the first buffer below the clk port made a BUFx2,
# read with the same parasitics.
CLOCK_SLEW_DB ?= $(BUILD)/6_final.odb
CLOCK_SLEW_SPEF ?= $(BUILD)/6_final.spef
CLOCK_SLEW_REPORT ?= $(CHECKS_DIR)/clock_slew.rpt
check-clock-slew:
	@mkdir -p $(CHECKS_DIR)/clock_slew
	@[ -f "$(CLOCK_SLEW_DB)" ] || { echo "check-clock-slew: FAIL no database $(CLOCK_SLEW_DB)"; exit 1; }
	@CLOCK_WEAK_IN=$(CLOCK_SLEW_DB) CLOCK_WEAK_OUT=$(CHECKS_DIR)/clock_slew/weak_port.odb \
	  $(CHECK_OPENROAD) tests/cases/clock_slew_weak_port.tcl > $(CHECKS_DIR)/clock_slew/weak_port.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/clock_slew/weak_port.log; echo "check-clock-slew: FAIL the bad input was not written"; exit 1; }
	@if CLOCK_SLEW_DB=$(CHECKS_DIR)/clock_slew/weak_port.odb CLOCK_SLEW_SPEF=$(CLOCK_SLEW_SPEF) \
	    CLOCK_SLEW_REPORT=$(CHECKS_DIR)/clock_slew/weak_port.rpt \
	    $(CHECK_OPENROAD) checks/clock_slew.tcl > $(CHECKS_DIR)/clock_slew/bad.log 2>&1; then \
	  echo "check-clock-slew: FAIL the copy with a BUFx2 below the clk port passed"; exit 1; fi
	@grep -q "^clock_slew: over [0-9.]* ps: [1-9]" $(CHECKS_DIR)/clock_slew/bad.log \
	  || { tail -5 $(CHECKS_DIR)/clock_slew/bad.log; echo "check-clock-slew: FAIL the bad input failed for another reason"; exit 1; }
	@echo "check-clock-slew: bad input refused: $$(grep '^clock_slew: FAIL' $(CHECKS_DIR)/clock_slew/bad.log | cut -c1-120)"
	@CLOCK_SLEW_DB=$(CLOCK_SLEW_DB) CLOCK_SLEW_SPEF=$(CLOCK_SLEW_SPEF) CLOCK_SLEW_REPORT=$(CLOCK_SLEW_REPORT) \
	  $(CHECK_OPENROAD) checks/clock_slew.tcl > $(CHECKS_DIR)/clock_slew/check.log 2>&1; \
	  status=$$?; \
	  grep "^clock_slew:" $(CHECKS_DIR)/clock_slew/check.log; \
	  result=$$(grep "^clock_slew: \(PASS\|FAIL\)" $(CHECKS_DIR)/clock_slew/check.log | sed 's/^clock_slew: //'); \
	  [ -n "$$result" ] || result="FAIL no result from checks/clock_slew.tcl"; \
	  [ $$status -eq 0 ] || result=$$(echo "$$result" | sed 's/^PASS/FAIL/'); \
	  echo "check-clock-slew: $$result"; \
	  [ $$status -eq 0 ]

# Four-state reset simulation
# Cell models are the kit's RVT models renamed for each flavour, with 10 ps
# from clock to output on flops and SRAMs so that zero-delay clock gates and
# buffers cannot race the data. The L copy keeps the UDPs for all three.
# Taps, fill and decaps become empty modules, from the kit's LEF.
RESET_SIM_DIR := $(CHECKS_DIR)/reset_sim
RESET_SIM_MODELS := $(RESET_SIM_DIR)/models
RESET_SIM_FINAL ?= $(BUILD)/6_final.v
KIT_CELL_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
KIT_CELL_LEFS := $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)
RESET_SIM_MODEL_FILES := $(foreach flavor,L SL R,$(RESET_SIM_MODELS)/cells_$(flavor).v) $(RESET_SIM_MODELS)/physical.v \
	$(RESET_SIM_MODELS)/fakeram7_256x34.v $(RESET_SIM_MODELS)/fakeram7_64x28.sv
IVERILOG := iverilog -g2012 -s rtt_reset_tb
RESET_SIM_TIMEOUT ?= 600
CELL_MODEL_DELAY := -e 's/^\tbuf (\(QN\?\), /\tbuf \#0.01 (\1, /'

$(RESET_SIM_MODELS)/cells_L.v: $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	@[ -n "$(KIT_CELL_MODELS)" ] || { echo "check-reset-sim: FAIL no cell models in $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(CELL_MODEL_DELAY) $(KIT_CELL_MODELS) > $@

$(RESET_SIM_MODELS)/cells_%.v: $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(CELL_MODEL_DELAY) $(KIT_CELL_MODELS) > $@

$(RESET_SIM_MODELS)/physical.v: $(KIT_CELL_LEFS)
	@mkdir -p $(@D)
	awk '/^MACRO / { name = $$2 } /^ *CLASS CORE (SPACER|WELLTAP)/ { print "module " name "; endmodule" }' $(KIT_CELL_LEFS) > $@
	grep -q TAPCELL $@

# The kit's bank model ORs each write into the old word, and Icarus cannot
# read its specify block: the copy writes the word and drops the block.
$(RESET_SIM_MODELS)/fakeram7_256x34.v: $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x34.v
	@mkdir -p $(@D)
	{ echo '`timescale 1ns/1ps'; sed -e '/^ *specify/,/^ *endspecify/d' -e 's/<= *(wd_in) *| *(mem\[addr_in\]) *;/<= wd_in;/' \
	  -e 's/rd_out <= /rd_out <= #0.01 /' $<; } > $@
	grep -q '<= wd_in;' $@

$(RESET_SIM_MODELS)/fakeram7_64x28.sv: rtl/models/fakeram7_64x28.sv
	@mkdir -p $(@D)
	{ echo '`timescale 1ns/1ps'; sed -e 's/rd_out <= /rd_out <= #0.01 /' $<; } > $@
	grep -q 'rd_out <= #0.01' $@

# Compile and run one netlist: $(1) name, $(2) netlist
reset_sim_run = { $(IVERILOG) -o $(RESET_SIM_DIR)/$(1).vvp $(RESET_SIM_MODEL_FILES) $(2) checks/reset_sim/rtt_reset_tb.sv > $(RESET_SIM_DIR)/$(1).log 2>&1 && timeout $(RESET_SIM_TIMEOUT) vvp -n $(RESET_SIM_DIR)/$(1).vvp >> $(RESET_SIM_DIR)/$(1).log 2>&1; }

# The netlists are read as they stand: the check never starts synthesis.
check-reset-sim: $(RESET_SIM_MODEL_FILES)
	@tclsh tests/cases/reset_sim_lost_reset.tcl $(BUILD)/1_synth.v $(RESET_SIM_DIR)/lost_reset.v \
	  || { echo "check-reset-sim: FAIL the bad input was not written"; exit 1; }
	@if $(call reset_sim_run,lost_reset,$(RESET_SIM_DIR)/lost_reset.v) && grep -q "^RESET_SIM PASS" $(RESET_SIM_DIR)/lost_reset.log; then \
	  echo "check-reset-sim: FAIL the netlist with a flop out of reset passed"; exit 1; fi
	@grep -q "^reset_sim: core_deq_ready unknown" $(RESET_SIM_DIR)/lost_reset.log && grep -q "^RESET_SIM FAIL" $(RESET_SIM_DIR)/lost_reset.log \
	  || { tail -5 $(RESET_SIM_DIR)/lost_reset.log; echo "check-reset-sim: FAIL the bad input failed for another reason"; exit 1; }
	@echo "check-reset-sim: bad input refused: $$(grep '^reset_sim: core_deq_ready unknown' $(RESET_SIM_DIR)/lost_reset.log)"
	@failed=0; summary=""; \
	for netlist in $(BUILD)/1_synth.v $(RESET_SIM_FINAL); do \
	  name=$$(basename $$netlist .v); \
	  if [ ! -f $$netlist ]; then \
	    failed=1; summary="$$summary; $$netlist missing"; \
	    continue; \
	  fi; \
	  $(call reset_sim_run,$$name,$$netlist); \
	  status=$$?; \
	  grep "^reset_sim: .*unknown\|^RESET_SIM" $(RESET_SIM_DIR)/$$name.log | sed "s/^/$$name: /"; \
	  result=$$(grep "^RESET_SIM \(PASS\|FAIL\)" $(RESET_SIM_DIR)/$$name.log | tail -1 | sed 's/^RESET_SIM //'); \
	  if [ $$status -ne 0 ] || ! echo "$$result" | grep -q "^PASS"; then \
	    failed=1; summary="$$summary; $$name FAIL $${result:-no result (status $$status), see $(RESET_SIM_DIR)/$$name.log}"; \
	  else \
	    summary="$$summary; $$name $$(echo "$$result" | sed 's/^PASS //')"; \
	  fi; \
	done; \
	summary=$${summary#; }; \
	if [ $$failed -eq 0 ]; then echo "check-reset-sim: PASS $$summary"; else echo "check-reset-sim: FAIL $$summary"; fi; \
	[ $$failed -eq 0 ]

# Utilization, pin edges, macro orientation and the rest of the floorplan
# check, on the latest database. The bad input is a pin table with the links
# on the wrong edges.
FLOORPLAN_CHECK_DB ?= $(firstword $(wildcard $(BUILD)/6_final.odb $(BUILD)/5_route.odb $(BUILD)/4_cts.odb $(BUILD)/3_place.odb))

check-floorplan:
	@mkdir -p $(CHECKS_DIR)/floorplan
	@[ -n "$(FLOORPLAN_CHECK_DB)" ] || { echo "check-floorplan: FAIL no database in $(BUILD)"; exit 1; }
	@if FLOORPLAN_DB=$(FLOORPLAN_CHECK_DB) FLOORPLAN_PIN_SIDES=tests/cases/pin_sides_swapped.tcl \
	    $(CHECK_OPENROAD) checks/floorplan_check.tcl > $(CHECKS_DIR)/floorplan/bad.log 2>&1; then \
	  echo "check-floorplan: FAIL the swapped pin table passed"; exit 1; fi
	@grep -q "^floorplan_check: FAIL pin_sides" $(CHECKS_DIR)/floorplan/bad.log \
	  || { tail -5 $(CHECKS_DIR)/floorplan/bad.log; echo "check-floorplan: FAIL the bad input failed for another reason"; exit 1; }
	@echo "check-floorplan: bad input refused: $$(grep '^floorplan_check: FAIL pin_sides' $(CHECKS_DIR)/floorplan/bad.log | cut -c1-100)"
	@FLOORPLAN_DB=$(FLOORPLAN_CHECK_DB) $(CHECK_OPENROAD) checks/floorplan_check.tcl > $(CHECKS_DIR)/floorplan/check.log 2>&1; \
	  status=$$?; \
	  grep "^floorplan_check:" $(CHECKS_DIR)/floorplan/check.log; \
	  passed=$$(grep -c "^floorplan_check: PASS" $(CHECKS_DIR)/floorplan/check.log); \
	  failed=$$(grep -c "^floorplan_check: FAIL" $(CHECKS_DIR)/floorplan/check.log); \
	  if [ $$status -eq 0 ] && [ $$failed -eq 0 ] && [ $$passed -gt 0 ]; then \
	    echo "check-floorplan: PASS $$passed checks on $(FLOORPLAN_CHECK_DB)"; \
	  else \
	    echo "check-floorplan: FAIL $$failed of $$((passed + failed)) checks (status $$status) on $(FLOORPLAN_CHECK_DB)"; exit 1; \
	  fi

# Scan shift through every chain of the latest database
SCAN_CHECK_DB ?= $(firstword $(wildcard $(BUILD)/6_final.odb $(BUILD)/5_route.odb $(BUILD)/4_cts.odb $(BUILD)/3_place.odb))

check-scan:
	@[ -n "$(SCAN_CHECK_DB)" ] || { echo "check-scan: FAIL no database in $(BUILD)"; exit 1; }
	@$(MAKE) --no-print-directory scan-shift SCAN_DB=$(SCAN_CHECK_DB) SCAN_DIR=$(CHECKS_DIR)/scan > $(CHECKS_DIR)/scan.log 2>&1; \
	  status=$$?; \
	  line=$$(grep "^scan-shift: PASS" $(CHECKS_DIR)/scan.log | tail -1); \
	  if [ $$status -eq 0 ] && [ -n "$$line" ]; then echo "check-scan: $$(echo "$$line" | sed 's/^scan-shift: //') on $(SCAN_CHECK_DB)"; \
	  else tail -5 $(CHECKS_DIR)/scan.log; echo "check-scan: FAIL see $(CHECKS_DIR)/scan.log"; exit 1; fi

# Counter table state gates hold, proved on the RTL
# The bad input is a copy of the counter table whose gate enable has lost the
# nomination, which clears ready with the gate off.
GATE_HOLD_DIR := $(CHECKS_DIR)/gate_hold
GATE_HOLD_LIB := $(KIT)/lib/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
gate_hold_run = mkdir -p $(GATE_HOLD_DIR)/$(2) && GATE_HOLD_RTL=$(1) GATE_HOLD_LIB=$(GATE_HOLD_LIB) GATE_HOLD_DIR=$(GATE_HOLD_DIR)/$(2) yosys -q -c checks/gate_hold.tcl > $(GATE_HOLD_DIR)/$(2).log 2>&1

check-gate-hold: $(KIT)/grade.txt
	@mkdir -p $(GATE_HOLD_DIR)
	@sed 's/ | nominate_select\[handler\] | !reset_n),/ | !reset_n),/' rtl/rtt_counter_table.sv > $(GATE_HOLD_DIR)/no_nominate.sv
	@! cmp -s rtl/rtt_counter_table.sv $(GATE_HOLD_DIR)/no_nominate.sv || { echo "check-gate-hold: FAIL the bad input was not written"; exit 1; }
	@if $(call gate_hold_run,$(GATE_HOLD_DIR)/no_nominate.sv,bad); then \
	  echo "check-gate-hold: FAIL the enable without the nomination passed"; exit 1; fi
	@grep -q "^gate_hold: FAIL 64 of 64" $(GATE_HOLD_DIR)/bad.log \
	  || { tail -5 $(GATE_HOLD_DIR)/bad.log; echo "check-gate-hold: FAIL the bad input failed for another reason"; exit 1; }
	@echo "check-gate-hold: bad input refused: $$(grep '^gate_hold: FAIL' $(GATE_HOLD_DIR)/bad.log)"
	@$(call gate_hold_run,rtl/rtt_counter_table.sv,check); \
	  status=$$?; \
	  result=$$(grep "^gate_hold: \(PASS\|FAIL\)" $(GATE_HOLD_DIR)/check.log | sed 's/^gate_hold: //'); \
	  [ -n "$$result" ] || result="FAIL no result from checks/gate_hold.tcl"; \
	  [ $$status -eq 0 ] || result=$$(echo "$$result" | sed 's/^PASS/FAIL/'); \
	  echo "check-gate-hold: $$result"; \
	  [ $$status -eq 0 ]

# The entry gates' hold proof runs on the RTL alone
ci: check-gate-hold
