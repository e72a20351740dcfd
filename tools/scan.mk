# Scan shift bench in Poppy: four states from an unknown start, an alternative to check-scan

SCAN_POPPY := poppy sim --top scan_shift_tb --threads $(THREADS) --timescale 1ns/1ps -nospecify

.PHONY: check-scan-poppy check-scan-bad-poppy

# Bench on a netlist: $(1) its folder, $(2) the log
define scan_poppy
$(SCAN_POPPY) --cache $(1)/poppy/cache $(SCAN_DIR)/cells.v $(SCAN_DIR)/extra_models.v $(wildcard sim/*.sv) \
	  $(1)/netlist.v tb/scan_shift_tb.sv +chains=$(SCAN_DIR)/chains.txt > $(2) 2>&1
endef

check-scan-poppy: $(SCAN_DIR)/chains.txt $(SCAN_DIR)/extra_models.v tb/scan_shift_tb.sv
	mkdir -p $(SCAN_DIR)/poppy
	$(call scan_poppy,$(SCAN_DIR),$(SCAN_DIR)/poppy/run.log); status=$$?; \
	  grep -E 'FAIL|error|SCAN SHIFT' $(SCAN_DIR)/poppy/run.log; \
	  [ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/poppy/run.log

check-scan-bad-poppy: $(SCAN_DIR)/bad/netlist.v $(SCAN_DIR)/chains.txt $(SCAN_DIR)/extra_models.v tb/scan_shift_tb.sv
	mkdir -p $(SCAN_DIR)/bad/poppy
	! $(call scan_poppy,$(SCAN_DIR)/bad,$(SCAN_DIR)/bad/poppy/run.log)
	grep -E 'FAIL' $(SCAN_DIR)/bad/poppy/run.log
	grep -q '^SCAN SHIFT FAIL: chains 2 5 9$$' $(SCAN_DIR)/bad/poppy/run.log

# The scan shift check in four states, under a name that does not depend on the tool
.PHONY: check-scan-4state
check-scan-4state: check-scan-poppy
