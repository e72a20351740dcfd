# Four-state simulation: no control output is unknown after reset

XCHECK_DIR := $(BUILD)/$(TOP)/xcheck

.PHONY: xcheck

xcheck: $(RTL_FILES) tb/reset_x_tb.sv
	mkdir -p $(XCHECK_DIR)
	poppy sim --top reset_x_tb --threads $(THREADS) --cache $(XCHECK_DIR)/cache \
	  $(RTL_FILES) sim/*.sv tb/reset_x_tb.sv > $(XCHECK_DIR)/xcheck.log 2>&1 \
	  || { tail -20 $(XCHECK_DIR)/xcheck.log; exit 1; }
	@grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log || { grep XCHECK $(XCHECK_DIR)/xcheck.log; exit 1; }
	@grep '^XCHECK' $(XCHECK_DIR)/xcheck.log

# Every bench run in four states; Verilator's two-state runs hide unknowns
BENCH4_DIR := $(BUILD)/$(TOP)/bench4

.PHONY: bench-4state

bench-4state: $(RTL_FILES) $(TB_FILES) $(TB_MODELS)
	mkdir -p $(BENCH4_DIR)
	@failed=0; for run in $(TB_RUNS); do \
	  poppy sim --top ilkn_bridge_tb --timescale 1ns/1ps --threads $(THREADS) --cache $(BENCH4_DIR)/cache \
	    $(RTL_FILES) $(TB_MODELS) $(TB_FILES) +test=$$run +period_ns=$(TB_PERIOD) > $(BENCH4_DIR)/$$run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH4_DIR)/$$run.log | tail -1); \
	  printf '%-12s %s\n' $$run "$${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed
