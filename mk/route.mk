# Routing, final database and GDS: make route | swap | eco | final | gds

# Detailed routing runs for most of an hour beside other work on the machine,
# so these stages, and any stage that they rebuild, use at most six threads.
ROUTE_THREADS ?= 6
KLAYOUT_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

.PHONY: route swap repair eco clear final gds test-gds gds-image

$(BUILD)/5_route.odb $(BUILD)/5_route.spef $(BUILD)/5_swap.odb $(BUILD)/5_repair.odb $(BUILD)/5_eco.odb $(BUILD)/5_clear.odb $(BUILD)/6_final.odb $(BUILD)/6_final.gds: override FLOW_THREADS = $(ROUTE_THREADS)

# Global route and clock trunks, a second trunk pass in a session of its own
# for any trunk net under the trunk target, then the detailed route of every
# net in a session read from DEF, where the trunk wires are held, spliced
# back into the trunk stage's database
ROUTE_INPUTS := $(BUILD)/4_cts.odb flow/lib/route.tcl flow/lib/route_trunks_again.tcl flow/lib/route_def.tcl flow/lib/route_scratch.tcl flow/lib/detail_route.tcl flow/lib/clock_guides.tcl flow/rtt/clock_wire.tcl $(FLOW_LIBRARY) constraints/*.sdc constraints/*.tcl $(KIT)/grade.txt
$(STAMPS)/route.hash: FORCE | $(BUILD)/4_cts.odb
	$(call stamp,$(ROUTE_INPUTS))

$(BUILD)/5_route.odb: $(STAMPS)/route.hash
	$(call run_logged,5_global_route,$(OPENROAD) flow/lib/route.tcl)
	$(call run_logged,5_trunks_again,$(OPENROAD) flow/lib/route_trunks_again.tcl)
	$(call run_logged,5_route_def,$(OPENROAD) flow/lib/route_def.tcl)
	$(call run_logged,5_route_scratch,$(OPENROAD) flow/lib/route_scratch.tcl)
	$(call run_logged,5_route,$(OPENROAD) flow/lib/detail_route.tcl)

route: $(BUILD)/5_route.odb

# Parasitics of the routed database, for the threshold and repair stages
$(BUILD)/5_route.spef: $(BUILD)/5_route.odb flow/lib/extract.tcl
	$(call run_logged,5_extract,$(OPENROAD) flow/lib/extract.tcl)

# Threshold stage, in the chain to the GDS: setup and slews repaired on the
# extracted parasitics by LVT to SLVT swaps alone, which leave every wire
SWAP_INPUTS := $(BUILD)/5_route.odb $(BUILD)/5_route.spef flow/lib/swap.tcl $(FLOW_LIBRARY) \
	constraints/*.sdc constraints/*.tcl $(KIT)/grade.txt
$(STAMPS)/swap.hash: FORCE | $(BUILD)/5_route.spef
	$(call stamp,$(SWAP_INPUTS))

$(BUILD)/5_swap.odb: $(STAMPS)/swap.hash
	$(call run_logged,5_swap,$(OPENROAD) flow/lib/swap.tcl)

swap: $(BUILD)/5_swap.odb

# Repair of slews, setup and hold on extracted parasitics, in rounds that
# are each routed again where they changed and extracted afresh. Not in the
# chain to the GDS: on signoff-3's routed database its first round took 35
# minutes (30 of them in the detailed route of 241 nets) and left SS setup at
# -45.4 ps and FF hold at -4.7 ps, against -42.6 and -0.7 before it.
REPAIR_INPUTS := $(BUILD)/5_route.odb $(BUILD)/5_route.spef flow/lib/repair.tcl flow/lib/clock_guides.tcl flow/lib/extract.tcl $(FLOW_LIBRARY) \
	constraints/*.sdc constraints/*.tcl $(KIT)/grade.txt
$(STAMPS)/repair.hash: FORCE | $(BUILD)/5_route.spef
	$(call stamp,$(REPAIR_INPUTS))

$(BUILD)/5_repair.odb: $(STAMPS)/repair.hash
	$(call run_logged,5_repair,$(OPENROAD) flow/lib/repair.tcl)

repair: $(BUILD)/5_repair.odb

# Hold and slew ECO, in the chain to the GDS: the repair stage's rounds on
# the threshold stage's database, hold buffers and slew repair only, each
# round routed again where it changed, with no router marker that the route
# stage did not leave. It copies its input when nothing needs repair.
ECO_INPUTS := $(BUILD)/5_swap.odb $(BUILD)/5_route.spef flow/lib/repair.tcl flow/lib/clock_guides.tcl flow/lib/extract.tcl $(FLOW_LIBRARY) \
	constraints/*.sdc constraints/*.tcl $(KIT)/grade.txt
$(STAMPS)/eco.hash: FORCE | $(BUILD)/5_swap.odb
	$(call stamp,$(ECO_INPUTS))

$(BUILD)/5_eco.odb: $(STAMPS)/eco.hash
	$(call run_logged,5_eco,env REPAIR_STAGE=eco $(OPENROAD) flow/lib/repair.tcl)

eco: $(BUILD)/5_eco.odb

# Marker clearing, in the chain to the GDS: each router marker that the
# ECO stage's kept round left between a signal net and a supply via stack is
# cleared by routing that net again with the stack's landing blocked round on
# its layer; no cell changes. It copies its input when no marker is left or
# the route clears none.
CLEAR_INPUTS := $(BUILD)/5_eco.odb flow/lib/clear.tcl flow/lib/clock_guides.tcl $(FLOW_LIBRARY) $(KIT)/grade.txt
$(STAMPS)/clear.hash: FORCE | $(BUILD)/5_eco.odb
	$(call stamp,$(CLEAR_INPUTS))

$(BUILD)/5_clear.odb: $(STAMPS)/clear.hash
	$(call run_logged,5_clear,$(OPENROAD) flow/lib/clear.tcl)

clear: $(BUILD)/5_clear.odb

# Fill, supplies, hand-off views and timing on extracted parasitics
FINAL_INPUTS := $(BUILD)/5_clear.odb flow/lib/final.tcl $(FLOW_LIBRARY) constraints/*.sdc constraints/*.tcl $(KIT)/grade.txt
$(STAMPS)/final.hash: FORCE | $(BUILD)/5_clear.odb
	$(call stamp,$(FINAL_INPUTS))

$(BUILD)/6_final.odb: $(STAMPS)/final.hash
	$(call run_logged,6_final,$(OPENROAD) flow/lib/final.tcl)

$(BUILD)/6_final.def $(BUILD)/6_final.v: $(BUILD)/6_final.odb ;

final: $(BUILD)/6_final.odb

# GDS: the block's LEF files, and the layouts of the cell libraries among them
KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(shell echo 'source $(BLOCK_SETUP); puts [kit_lefs]' | tclsh)
GDS_CELLS = $(patsubst $(KIT_PLATFORM)/lef/asap7sc7p5t_28_%_1x_220121a.lef,$(KIT_PLATFORM)/gds/asap7sc7p5t_28_%_220121a.gds, \
	$(filter $(KIT_PLATFORM)/lef/asap7sc7p5t_28_%,$(GDS_LEFS)))
GDS_EMPTY := fakeram7_.*
gds_stream = $(PYTHON_EXE) flow/lib/gds.py --def $(BUILD)/6_final.def --top $(DESIGN) --tech $(KLAYOUT_TECH) \
	--gds $(GDS_CELLS) --empty '$(GDS_EMPTY)'

GDS_INPUTS := $(BUILD)/6_final.def flow/lib/gds.py $(KLAYOUT_TECH)
$(STAMPS)/gds.hash: FORCE | $(BUILD)/6_final.def
	$(call stamp,$(GDS_INPUTS),$(GDS_LEFS) $(GDS_CELLS) $(GDS_EMPTY))

$(BUILD)/6_final.gds: $(STAMPS)/gds.hash
	$(call run_logged,6_gds,$(gds_stream) --lef $(GDS_LEFS) --out $@)
	@grep -h "^gds: " $(LOGS)/6_gds.log

gds: $(BUILD)/6_final.gds

# The stream must fail when the technology LEF, and with it the signal vias,
# is missing
test-gds: $(BUILD)/6_final.gds
	@mkdir -p build/tests $(LOGS)
	@if $(gds_stream) --lef $(filter-out %_tech_1x_201209.lef,$(GDS_LEFS)) --out build/tests/gds_no_tech.gds \
	    > $(LOGS)/test_gds.log 2>&1; then echo "test-gds: FAILED, a GDS without vias passed"; exit 1; fi
	@grep -q "^gds: ERROR via VIA12" $(LOGS)/test_gds.log || { tail -20 $(LOGS)/test_gds.log; echo "test-gds: FAILED for another reason"; exit 1; }
	@echo "test-gds: missing vias caught: $$(grep -c '^gds: ERROR via' $(LOGS)/test_gds.log) via kinds lost"

# Picture of the GDS with the kit's layer colours
$(REPORTS)/6_final_gds.png: $(BUILD)/6_final.gds flow/lib/gds_image.py
	$(PYTHON_EXE) flow/lib/gds_image.py $< $(KIT_PLATFORM)/KLayout/asap7.lyp $@

gds-image: $(REPORTS)/6_final_gds.png
