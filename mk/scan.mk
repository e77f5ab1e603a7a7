# Scan shift simulation of the stitched netlist: make scan-shift

# The database and the chain table that the stitcher wrote with it
SCAN_DB ?= $(BUILD)/3_place.odb
SCAN_CHAINS ?= $(REPORTS)/scan_chains.txt
SCAN_DIR ?= build/scan/shift
SCAN_THREADS ?= 4
SCAN_BROKEN_CASE := tests/cases/scan_chain_swap.tcl
SCAN_BROKEN_CHAIN := 5
SCAN_KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog

.PHONY: scan-shift

# The kit's bank model without its specify block, which Icarus cannot parse,
# and without the X warnings, since shift mode leaves the banks' inputs unknown
$(SCAN_DIR)/fakeram7_256x34.v: $(SCAN_KIT_VERILOG)/fakeram7_256x34.v
	@mkdir -p $(@D)
	sed -e 's/parameter corrupt_mem_on_X_p = 1/parameter corrupt_mem_on_X_p = 0/' -e '/^ *specify/,/^ *endspecify/d' $< > $@
	grep -q 'corrupt_mem_on_X_p = 0' $@

# Netlist, cell models, build and run of one case
define scan_simulate
	@SCAN_SHIFT_DB=$(SCAN_DB) SCAN_SHIFT_NETLIST=$(SCAN_DIR)/$(1).v SCAN_SHIFT_CASE=$(2) \
	  openroad -exit -no_init -threads $(SCAN_THREADS) checks/scan_shift.tcl > $(SCAN_DIR)/$(1)_netlist.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/$(1)_netlist.log; echo "scan-shift: FAIL, no netlist for $(1)"; exit 1; }
	@SCAN_SHIFT_NETLIST=$(SCAN_DIR)/$(1).v SCAN_SHIFT_MODELS=$(SCAN_DIR)/$(1)_cells.v \
	  yosys -q -c checks/scan_shift_models.tcl > $(SCAN_DIR)/$(1)_models.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/$(1)_models.log; echo "scan-shift: FAIL, no cell models for $(1)"; exit 1; }
	@iverilog -g2012 -s scan_shift_tb -o $(SCAN_DIR)/$(1).vvp checks/scan_shift_tb.sv $(SCAN_DIR)/$(1).v \
	  $(SCAN_DIR)/$(1)_cells.v $(SCAN_DIR)/fakeram7_256x34.v rtl/models/fakeram7_64x28.sv > $(SCAN_DIR)/$(1)_build.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/$(1)_build.log; echo "scan-shift: FAIL, $(1) does not build"; exit 1; }
	@vvp -n $(SCAN_DIR)/$(1).vvp +chains=$(SCAN_CHAINS) > $(SCAN_DIR)/$(1).log 2>&1 || true
endef

# Verdict of a case: its last PASS or FAIL line, empty if the run died
scan_verdict = grep -E '^scan_shift: (PASS|FAIL)' $(SCAN_DIR)/$(1).log | tail -1

# The stitched netlist must pass on every chain, and the broken copy must fail
# on the broken chain alone
scan-shift: $(SCAN_DB) $(SCAN_DIR)/fakeram7_256x34.v
	@mkdir -p $(SCAN_DIR)
	@echo "scan-shift: $(SCAN_DB) against $(SCAN_CHAINS), logs in $(SCAN_DIR)"
	$(call scan_simulate,stitched,)
	@grep '^scan_shift: chain' $(SCAN_DIR)/stitched.log || true
	@$(call scan_verdict,stitched) | grep -q '^scan_shift: PASS' \
	  || { tail -5 $(SCAN_DIR)/stitched.log; echo "scan-shift: FAIL on the stitched netlist"; exit 1; }
	$(call scan_simulate,broken,$(SCAN_BROKEN_CASE))
	@$(call scan_verdict,broken) | grep -q '^scan_shift: FAIL, 1 of' \
	  && grep -q '^scan_shift: chain *$(SCAN_BROKEN_CHAIN) .* FAIL' $(SCAN_DIR)/broken.log \
	  || { tail -20 $(SCAN_DIR)/broken.log; echo "scan-shift: FAIL, the broken chain $(SCAN_BROKEN_CHAIN) was not caught alone"; exit 1; }
	@echo "scan-shift: broken copy caught: $$(grep '^scan_shift: chain *$(SCAN_BROKEN_CHAIN) ' $(SCAN_DIR)/broken.log)"
	@echo "scan-shift: PASS, $$($(call scan_verdict,stitched) | sed 's/^scan_shift: PASS, //'), broken copy rejected"
