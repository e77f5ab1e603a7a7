# Account of a full build: make account
# Cells and area added by each stage, hold buffers by the paths they serve,
# slew repair, power at TT by group, and the registers that no clock gate
# covers. ACCOUNT_BUILD may name another build's stage folder, which is only
# read; its sign-off folder beside it gives the workload's activity.

ACCOUNT_BUILD ?= $(BUILD)
ACCOUNT_LABEL ?= $(ACCOUNT_BUILD)
ACCOUNT_TABLES ?= $(REPORTS)/account
ACCOUNT_THREADS ?= 3
ACCOUNT_BAD := build/tests/account_bad

.PHONY: account test-account

account:
	@mkdir -p $(ACCOUNT_TABLES)
	$(call run_logged,account,env ACCOUNT_BUILD=$(ACCOUNT_BUILD) ACCOUNT_DIR=$(ACCOUNT_TABLES) FLOW_THREADS=$(ACCOUNT_THREADS) \
	  openroad -exit -no_init -threads $(ACCOUNT_THREADS) flow/lib/account.tcl)
	$(PYTHON_EXE) flow/lib/account.py --tables $(ACCOUNT_TABLES) --build $(ACCOUNT_BUILD) --label '$(ACCOUNT_LABEL)' \
	  --out $(REPORTS)/account.txt

# Tables without the macros' power must miss the sign-off's total
test-account:
	@[ -f $(ACCOUNT_TABLES)/power.tsv ] || { echo "test-account: FAIL, run make account first"; exit 1; }
	@rm -rf $(ACCOUNT_BAD) && mkdir -p $(ACCOUNT_BAD) && cp $(ACCOUNT_TABLES)/* $(ACCOUNT_BAD)/
	@grep -v fakeram $(ACCOUNT_TABLES)/power.tsv > $(ACCOUNT_BAD)/power.tsv
	@if $(PYTHON_EXE) flow/lib/account.py --tables $(ACCOUNT_BAD) --build $(ACCOUNT_BUILD) \
	    --out $(ACCOUNT_BAD)/account.txt > $(ACCOUNT_BAD)/account.log 2>&1; then \
	    echo "test-account: FAILED, tables without macro power passed"; exit 1; fi
	@grep -q "^account: FAIL power" $(ACCOUNT_BAD)/account.log || { cat $(ACCOUNT_BAD)/account.log; \
	    echo "test-account: FAILED for another reason"; exit 1; }
	@echo "test-account: macro power left out caught: $$(grep '^account: FAIL power' $(ACCOUNT_BAD)/account.log)"
