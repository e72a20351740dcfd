# Testbench: every run in Verilator, from the repository root

TB_DIR    := $(BUILD)/$(TOP)/bench
TB_FILES  := tb/ilkn_ref_model.sv tb/ilkn_tb_pkg.sv tb/ilkn_bridge_tb.sv
TB_MODELS := $(wildcard sim/*.sv)
TB_RUNS   := workload mixed egress_run pfc calendar overflow config reset_core reset_half reset_port latency test_mode
TB_PERIOD := 0.941176
TB_FLAGS  := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
             -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(THREADS)

.PHONY: bench bench-depth

$(TB_DIR)/obj/bench: design.json $(RTL_FILES) $(TB_MODELS) $(TB_FILES)
	mkdir -p $(TB_DIR)
	verilator $(TB_FLAGS) --top-module ilkn_bridge_tb --Mdir $(TB_DIR)/obj -o bench \
	  $(RTL_FILES) $(TB_MODELS) $(TB_FILES) > $(TB_DIR)/build.log 2>&1 || (tail -20 $(TB_DIR)/build.log; false)

# Each run must end with BENCH PASS; the summary lists the verdicts and figures
bench: $(TB_DIR)/obj/bench
	@failed=0; for run in $(TB_RUNS); do \
	  $(TB_DIR)/obj/bench +test=$$run +period_ns=$(TB_PERIOD) > $(TB_DIR)/$$run.log 2>&1; \
	  verdict=$$(grep -v '^- ' $(TB_DIR)/$$run.log | grep -v '^FIGURE' | grep -v '^ *$$' | tail -1); \
	  printf '%-12s %s\n' $$run "$$verdict"; \
	  grep '^FIGURE' $(TB_DIR)/$$run.log | sed 's/^/             /'; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed

bench-depth:
	scripts/depth_sweep.sh $(BUILD)/$(TOP)/depth
