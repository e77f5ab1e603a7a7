# HANDLERS at elaboration: 32, 48 and 64 elaborate, any other value stops it
.PHONY: check-handlers
ci: check-handlers

ELAB_DIR := build/elab

check-handlers: $(BENCH_DIR)/models/fakeram7_256x34.v $(BENCH_DIR)/models/cells.sv
	@mkdir -p $(ELAB_DIR)
	@for handlers in 32 48 64; do \
	  verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --top-module rtt -GHANDLERS=$$handlers -Irtl \
	    $(BENCH_DIR)/models/fakeram7_256x34.v $(BENCH_DIR)/models/cells.sv $(BENCH_MODELS) $(BENCH_RTL) \
	    > $(ELAB_DIR)/handlers_$$handlers.log 2>&1 || { cat $(ELAB_DIR)/handlers_$$handlers.log; echo "check-handlers: FAIL, HANDLERS=$$handlers does not elaborate"; exit 1; }; \
	  echo "check-handlers: PASS HANDLERS=$$handlers elaborates"; \
	done
	@if verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --top-module rtt -GHANDLERS=40 -Irtl \
	    $(BENCH_DIR)/models/fakeram7_256x34.v $(BENCH_DIR)/models/cells.sv $(BENCH_MODELS) $(BENCH_RTL) \
	    > $(ELAB_DIR)/handlers_40.log 2>&1; then \
	  echo "check-handlers: FAIL, HANDLERS=40 elaborates"; exit 1; fi
	@grep -q "rtt_handlers_must_be_32_48_or_64" $(ELAB_DIR)/handlers_40.log || { cat $(ELAB_DIR)/handlers_40.log; echo "check-handlers: FAIL, HANDLERS=40 stopped for another reason"; exit 1; }
	@echo "check-handlers: PASS HANDLERS=40 is refused"
