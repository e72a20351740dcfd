# Scan shift check of the stitched netlist, in Verilator, from the repository root

SCAN_DIR   ?= $(BUILD)/$(TOP)/scan
SCAN_STAGE ?= $(FLOW_DIR)/3_place
SCAN_ORDER ?= $(FLOW_DIR)/reports/scan_chains.order
SCAN_LIBS  := $(foreach vt,LVT SLVT RVT,$(sort \
                $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
SCAN_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
              -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-PINMISSING --x-initial unique --x-assign unique \
              -j $(THREADS)
SCAN_RUN   := +chains=$(SCAN_DIR)/chains.txt +verilator+rand+reset+2

.PHONY: check-scan check-scan-bad

# Netlist, cell models and chains
$(SCAN_DIR)/netlist.v: $(SCAN_STAGE).odb scripts/scan_netlist.tcl
	mkdir -p $(@D)
	SCAN_DEF=$(SCAN_STAGE).def SCAN_NETLIST=$@ openroad -threads $(THREADS) -no_splash -exit \
	  -log $(SCAN_DIR)/netlist.log scripts/scan_netlist.tcl > /dev/null 2>&1 \
	  || { tail -5 $(SCAN_DIR)/netlist.log; exit 1; }

$(SCAN_DIR)/cells.v: $(SCAN_LIBS)
	mkdir -p $(@D)
	@[ -n "$(SCAN_LIBS)" ] || { echo "no cell libraries under $(FLOW_HOME)"; exit 1; }
	yosys -q -l $(SCAN_DIR)/cells.log -p "read_liberty -ignore_miss_func $(SCAN_LIBS); write_verilog -noattr $@"

$(SCAN_DIR)/chains.txt $(SCAN_DIR)/extra_models.v &: $(SCAN_DIR)/netlist.v $(SCAN_DIR)/cells.v scripts/scan_chains.py
	python3 scripts/scan_chains.py $< $(if $(SCAN_ORDER),--order $(SCAN_ORDER)) --out $(SCAN_DIR)/chains.txt \
	  --models $(SCAN_DIR)/extra_models.v --model-files $(SCAN_DIR)/cells.v $(wildcard sim/*.sv) \
	  > $(SCAN_DIR)/chains.log || { cat $(SCAN_DIR)/chains.log; exit 1; }
	@tail -1 $(SCAN_DIR)/chains.log

# Bench on a netlist: $(1) its folder
define scan_bench
$(1)/obj/scan_shift: $(1)/netlist.v $(SCAN_DIR)/cells.v $(SCAN_DIR)/extra_models.v $(wildcard sim/*.sv) tb/scan_shift_tb.sv
	verilator $(SCAN_FLAGS) --top-module scan_shift_tb --Mdir $(1)/obj -o scan_shift \
	  $(SCAN_DIR)/cells.v $(SCAN_DIR)/extra_models.v $(wildcard sim/*.sv) $(1)/netlist.v tb/scan_shift_tb.sv \
	  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

$(eval $(call scan_bench,$(SCAN_DIR)))
$(eval $(call scan_bench,$(SCAN_DIR)/bad))

check-scan: $(SCAN_DIR)/obj/scan_shift $(SCAN_DIR)/chains.txt
	$(SCAN_DIR)/obj/scan_shift $(SCAN_RUN) > $(SCAN_DIR)/run.log 2>&1; status=$$?; \
	  grep -E 'FAIL|Error|SCAN SHIFT' $(SCAN_DIR)/run.log; \
	  [ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/run.log

# Scan inputs swapped between chains 2 and 9 and one tied low in chain 5: the
# bench, given the good chains, must fail exactly those three
$(SCAN_DIR)/bad/netlist.v: $(SCAN_DIR)/netlist.v tests/cases/scan_chains_bad.py scripts/scan_chains.py
	mkdir -p $(@D)
	python3 tests/cases/scan_chains_bad.py $< $@ > $(@D)/break.log || { cat $(@D)/break.log; exit 1; }

check-scan-bad: $(SCAN_DIR)/bad/obj/scan_shift $(SCAN_DIR)/chains.txt
	! $(SCAN_DIR)/bad/obj/scan_shift $(SCAN_RUN) > $(SCAN_DIR)/bad/run.log 2>&1
	grep -E 'FAIL' $(SCAN_DIR)/bad/run.log
	grep -q '^SCAN SHIFT FAIL: chains 2 5 9$$' $(SCAN_DIR)/bad/run.log
