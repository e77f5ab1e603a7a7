# rtt: grade of the kit, synthesis, floorplan, placement and clock trees

DESIGN := rtt
BUILD := build/$(DESIGN)
KIT := build/kit
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
PYTHON_EXE ?= python3
BLOCK_SETUP := flow/$(DESIGN)/setup.tcl
RTL_FILES ?= rtl/rtt_pkg.sv $(filter-out rtl/rtt_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export FLOW_HOME FLOW_THREADS BLOCK_SETUP RTL_FILES

OPENROAD := openroad -exit -no_init -threads $(FLOW_THREADS)
FLOW_LIBRARY := flow/lib/util.tcl $(BLOCK_SETUP)

.PHONY: all ci kit synth floorplan place cts congestion images ci-flow test-grade test-sdc test-floorplan-check clean-flow FORCE
all: place

# CI: each part adds its own prerequisite to ci, here and in mk/*.mk
ci: ci-flow

# A stage reruns when the hash of its inputs changes, not their dates. The
# stamp is rewritten only when the hash differs, so make sees a change then.
define stamp
	@mkdir -p $(dir $@)
	@{ echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

# Run a stage with its log; on failure show the end of the log
define run_logged
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(1): log in $(LOGS)/$(1).log"
	@$(2) > $(LOGS)/$(1).log 2>&1 || { tail -40 $(LOGS)/$(1).log; echo "$(1): FAILED"; exit 1; }
	@grep -h "^flow: \|^floorplan: \|^scan_swap: [0-9]" $(LOGS)/$(1).log || true
endef

# Grade of the kit
KIT_INPUTS := scripts/grade_setup.tcl flow/$(DESIGN)/grade.tcl signoff/$(DESIGN).limits.toml
$(STAMPS)/kit.hash: FORCE
	$(call stamp,$(KIT_INPUTS),$(FLOW_HOME))

$(KIT)/grade.txt: $(STAMPS)/kit.hash
	@mkdir -p $(LOGS)
	tclsh scripts/grade_setup.tcl -out $(KIT) > $(LOGS)/kit.log 2>&1 || { cat $(LOGS)/kit.log; exit 1; }

kit: $(KIT)/grade.txt

# Synthesis
SYNTH_INPUTS := $(RTL_FILES) flow/lib/synth.tcl $(BLOCK_SETUP) $(KIT)/grade.txt
$(STAMPS)/synth.hash: FORCE | $(KIT)/grade.txt
	$(call stamp,$(SYNTH_INPUTS),$(RTL_FILES))

$(BUILD)/1_synth.v: $(STAMPS)/synth.hash
	$(call run_logged,1_synth,yosys -c flow/lib/synth.tcl)
	@grep -A1 "cells$$" $(REPORTS)/synth_stat.txt | head -1; grep "Chip area" $(REPORTS)/synth_stat.txt

synth: $(BUILD)/1_synth.v

# Floorplan, scan swap and power grid
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v flow/lib/floorplan.tcl flow/lib/scan_swap.tcl $(FLOW_LIBRARY) \
	flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pins.tcl flow/$(DESIGN)/pdn.tcl constraints/*.sdc constraints/*.tcl $(KIT)/grade.txt
$(STAMPS)/floorplan.hash: FORCE | $(BUILD)/1_synth.v
	$(call stamp,$(FLOORPLAN_INPUTS))

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	$(call run_logged,2_floorplan,$(OPENROAD) flow/lib/floorplan.tcl)

floorplan: $(BUILD)/2_floorplan.odb

# Placement
PLACE_INPUTS := $(BUILD)/2_floorplan.odb flow/lib/place.tcl flow/lib/scan_stitch.tcl $(FLOW_LIBRARY) flow/$(DESIGN)/pins.tcl \
	constraints/*.sdc constraints/*.tcl
$(STAMPS)/place.hash: FORCE | $(BUILD)/2_floorplan.odb
	$(call stamp,$(PLACE_INPUTS))

$(BUILD)/3_place.odb: $(STAMPS)/place.hash
	$(call run_logged,3_place,$(OPENROAD) flow/lib/place.tcl)

place: $(BUILD)/3_place.odb

# Clock trees and timing repair
CTS_INPUTS := $(BUILD)/3_place.odb flow/lib/cts.tcl flow/lib/scan_restitch.tcl $(FLOW_LIBRARY) flow/$(DESIGN)/clock.tcl flow/$(DESIGN)/clock_wire.tcl \
	constraints/*.sdc constraints/*.tcl $(KIT)/grade.txt
$(STAMPS)/cts.hash: FORCE | $(BUILD)/3_place.odb
	$(call stamp,$(CTS_INPUTS))

$(BUILD)/4_cts.odb: $(STAMPS)/cts.hash
	$(call run_logged,4_cts,$(OPENROAD) flow/lib/cts.tcl)

cts: $(BUILD)/4_cts.odb

# Congestion after the clock trees, from a global route that is not kept
$(REPORTS)/4_cts_congestion.log: $(BUILD)/4_cts.odb flow/lib/congestion.tcl
	$(call run_logged,4_cts_congestion,$(OPENROAD) flow/lib/congestion.tcl)
	@sed -n '/GRT-0096/,/^Total/p' $(LOGS)/4_cts_congestion.log | tee $@

congestion: $(REPORTS)/4_cts_congestion.log

# Layout pictures
$(REPORTS)/%.png: $(BUILD)/%.odb flow/lib/image.tcl flow/lib/image.py
	IMAGE_DB=$< IMAGE_BOXES=$(REPORTS)/$*.boxes $(OPENROAD) flow/lib/image.tcl > $(LOGS)/image_$*.log 2>&1
	$(PYTHON_EXE) flow/lib/image.py $(REPORTS)/$*.boxes $@

images: $(REPORTS)/2_floorplan.png $(REPORTS)/3_place.png $(REPORTS)/4_cts.png

# Continuous integration: the flow to placement with its own checks, the early
# sign-off on the placed database, and the negative cases of the own checks
ci-flow: place test-grade test-floorplan-check test-sdc
	$(call run_logged,ci_place_checks,$(OPENROAD) flow/lib/ci_checks.tcl)
	$(OPENROAD) checks/floorplan_check.tcl > $(LOGS)/floorplan_check.log 2>&1 || { cat $(LOGS)/floorplan_check.log; exit 1; }
	@grep "^floorplan_check:" $(LOGS)/floorplan_check.log
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_place.odb

# A grade that loosens a figure must be refused
test-grade: $(KIT)/grade.txt
	@mkdir -p $(LOGS)
	@if tclsh scripts/grade_setup.tcl -grade tests/cases/grade_loosen.tcl -out build/tests/grade_loosen > $(LOGS)/test_grade.log 2>&1; then \
	    echo "test-grade: FAILED, a looser grade was accepted"; exit 1; fi
	@grep -q "REFUSED" $(LOGS)/test_grade.log || { cat $(LOGS)/test_grade.log; echo "test-grade: FAILED, no refusal seen"; exit 1; }
	@echo "test-grade: looser grade refused: $$(grep REFUSED $(LOGS)/test_grade.log)"

# Both modes' constraints read without a warning, and a name that matches
# nothing fails the read
test-sdc: $(BUILD)/3_place.odb
	@mkdir -p $(LOGS)
	@for sdc in constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc; do \
	    SDC_FILE=$$sdc $(OPENROAD) flow/lib/sdc_check.tcl > $(LOGS)/test_sdc.log 2>&1 || { tail -20 $(LOGS)/test_sdc.log; exit 1; }; \
	    grep "^sdc_check:" $(LOGS)/test_sdc.log; done
	@if SDC_FILE=tests/cases/rtt_unmatched.sdc $(OPENROAD) flow/lib/sdc_check.tcl > $(LOGS)/test_sdc_unmatched.log 2>&1; then \
	    echo "test-sdc: FAILED, an unmatched name was accepted"; exit 1; fi
	@grep -q "gave 1 warnings" $(LOGS)/test_sdc_unmatched.log || { tail -20 $(LOGS)/test_sdc_unmatched.log; echo "test-sdc: FAILED for another reason"; exit 1; }
	@echo "test-sdc: unmatched name rejected"

# The floorplan check must fail on a pin table that puts links on the wrong edges
test-floorplan-check: $(BUILD)/3_place.odb
	@mkdir -p $(LOGS)
	@if FLOORPLAN_PIN_SIDES=tests/cases/pin_sides_swapped.tcl $(OPENROAD) checks/floorplan_check.tcl > $(LOGS)/test_floorplan_check.log 2>&1; then \
	    echo "test-floorplan-check: FAILED, a wrong pin table passed"; exit 1; fi
	@grep -q "^floorplan_check: FAIL pin_sides" $(LOGS)/test_floorplan_check.log || { tail -20 $(LOGS)/test_floorplan_check.log; echo "test-floorplan-check: FAILED for another reason"; exit 1; }
	@echo "test-floorplan-check: wrong pin table rejected"

clean-flow:
	rm -rf $(BUILD) $(KIT)

FORCE:

-include mk/*.mk
