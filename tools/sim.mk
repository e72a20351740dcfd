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
