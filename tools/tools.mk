# Synthesis and equivalence targets, included by the top Makefile

SYNTH_DIR := $(BUILD)/synth
SYNTH_SDC := constraints/func.sdc

.PHONY: synth FORCE

synth: $(SYNTH_DIR)/$(TOP).v

# Rebuild when STAGE_DEPTH changes
$(SYNTH_DIR)/stage_depth: FORCE
	@mkdir -p $(@D)
	@echo $(STAGE_DEPTH) | cmp -s - $@ || echo $(STAGE_DEPTH) > $@

$(SYNTH_DIR)/$(TOP).v: $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl $(SYNTH_DIR)/stage_depth
	rm -rf $(SYNTH_DIR)/stages
	gatesyn tools/synth.tcl $(STAGE_DEPTH) $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) \
	  > $(SYNTH_DIR)/$(TOP).log 2>&1 || { tail -20 $(SYNTH_DIR)/$(TOP).log; exit 1; }
	@grep 'FLOW-040' $(SYNTH_DIR)/$(TOP).log
	@cat $(SYNTH_DIR)/$(TOP).results

# Equivalence of the synthesized netlist with the RTL, in functional mode
LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS  := $(foreach vt,LVT SLVT,\
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x256.lib

.PHONY: eqcheck eqcheck-synth

eqcheck: eqcheck-synth

REFERENCE := gatesyn ref --top $(TOP) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) -G STAGE_DEPTH=$(STAGE_DEPTH)

$(SYNTH_DIR)/$(TOP).ref.v: $(RTL_FILES) $(SYNTH_DIR)/stage_depth
	$(REFERENCE) --findings $(SYNTH_DIR)/$(TOP).ref.findings -o $@ $(RTL_FILES) > $(SYNTH_DIR)/$(TOP).ref.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/$(TOP).ref.log; exit 1; }

$(SYNTH_DIR)/eqcheck.yaml: tools/eqcheck.yaml
	sed -e 's|@DIR@|$(notdir $(SYNTH_DIR))|g' \
	  -e "s|@LIBS@|$(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),'$(lib)',)|; s|,\]|]|" $< > $@

# eqcheck refuses paths through links, so it runs in the real parent of the
# synthesis folder with every input one folder below
eqcheck-synth: $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/$(TOP).ref.v $(SYNTH_DIR)/eqcheck.yaml
	cd $$(cd $(SYNTH_DIR)/.. && pwd -P) && eqcheck --config $(notdir $(SYNTH_DIR))/eqcheck.yaml \
	  > $(notdir $(SYNTH_DIR))/eqcheck.out 2>&1 || { tail -5 $(notdir $(SYNTH_DIR))/eqcheck.out; exit 1; }
	@grep -m1 'Verdict' $(SYNTH_DIR)/eqcheck.out

# Equivalence of the placed netlist with the RTL, in functional mode
FLOW_DIR        ?= $(BUILD)/flow
PLACE_EQ_DIR    := $(BUILD)/eqcheck_place
PLACE_EQ_BUDGET ?= 270

.PHONY: eqcheck-place eqcheck-place-bad

# The whole placed netlist, and the copy that the check reads, without scan
# outputs and taps
$(FLOW_DIR)/3_place.v $(PLACE_EQ_DIR)/$(TOP).v &: $(FLOW_DIR)/3_place.odb scripts/place_netlist.tcl
	mkdir -p $(PLACE_EQ_DIR)
	NETLIST_DB=$(FLOW_DIR)/3_place.odb NETLIST_FULL=$(FLOW_DIR)/3_place.v NETLIST_FUNCTIONAL=$(PLACE_EQ_DIR)/$(TOP).v \
	  laypnr -threads $(THREADS) -no_splash -exit -log $(PLACE_EQ_DIR)/netlist.log scripts/place_netlist.tcl \
	  > /dev/null 2>&1 || { tail -5 $(PLACE_EQ_DIR)/netlist.log; exit 1; }
	@grep '^functional copy' $(PLACE_EQ_DIR)/netlist.log

# The reference lacks the scan outputs too
$(PLACE_EQ_DIR)/$(TOP).ref.v: $(RTL_FILES) $(SYNTH_DIR)/stage_depth
	mkdir -p $(@D)
	$(REFERENCE) --remove-port scan_out --findings $(PLACE_EQ_DIR)/$(TOP).ref.findings -o $@ $(RTL_FILES) \
	  > $(PLACE_EQ_DIR)/$(TOP).ref.log 2>&1 || { tail -20 $(PLACE_EQ_DIR)/$(TOP).ref.log; exit 1; }

# Job and run for a candidate in $(PLACE_EQ_DIR)$(1). Paths are relative to the
# real parent folder, which also holds the synthesis stages used as hints.
define place_eq_job
$(PLACE_EQ_DIR)$(1)/eqcheck.yaml: tools/eqcheck_place.yaml tools/tools.mk
	mkdir -p $$(@D)
	sed -e 's|@REF@|$(notdir $(PLACE_EQ_DIR))/$(TOP).ref.v|g' \
	  -e 's|@NETLIST@|$(notdir $(PLACE_EQ_DIR))$(1)/$(TOP).v|; s|@OUT@|$(notdir $(PLACE_EQ_DIR))$(1)|g' \
	  -e 's|@HINTS@|$(notdir $(SYNTH_DIR))/stages|; s|@BUDGET@|$(PLACE_EQ_BUDGET)|; s|@THREADS@|$(THREADS)|' \
	  -e "s|@LIBS@|$(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),'$(lib)',)|; s|,\]|]|" $$< > $$@
endef
$(eval $(call place_eq_job,))
$(eval $(call place_eq_job,/bad))

place_eq_run = cd $$(cd $(PLACE_EQ_DIR)/.. && pwd -P) && eqcheck --config $(notdir $(PLACE_EQ_DIR))$(1)/eqcheck.yaml \
  > $(notdir $(PLACE_EQ_DIR))$(1)/eqcheck.out 2>&1

eqcheck-place: $(PLACE_EQ_DIR)/$(TOP).v $(PLACE_EQ_DIR)/$(TOP).ref.v $(PLACE_EQ_DIR)/eqcheck.yaml $(SYNTH_DIR)/$(TOP).v
	$(call place_eq_run,) || { tail -5 $(PLACE_EQ_DIR)/eqcheck.out; exit 1; }
	@grep -m1 'Verdict' $(PLACE_EQ_DIR)/eqcheck.out

# One AND2 between an input port and a flop turned into an OR2: passes only on
# exit 1, not equivalent
$(PLACE_EQ_DIR)/bad/$(TOP).v: $(PLACE_EQ_DIR)/$(TOP).v tests/cases/netlist_gate_swap.py
	mkdir -p $(@D)
	python3 tests/cases/netlist_gate_swap.py $< $@ | tee $(@D)/swap.log

eqcheck-place-bad: $(PLACE_EQ_DIR)/bad/$(TOP).v $(PLACE_EQ_DIR)/$(TOP).ref.v $(PLACE_EQ_DIR)/bad/eqcheck.yaml $(SYNTH_DIR)/$(TOP).v
	$(call place_eq_run,/bad); status=$$?; grep -m1 'Verdict' $(PLACE_EQ_DIR)/bad/eqcheck.out; [ $$status -eq 1 ]

# Both equivalence proofs, under a name that does not depend on the tool
.PHONY: equivalence check-tools
equivalence: eqcheck eqcheck-place

# Tools that the project needs on the machine
check-tools:
	@for tool in signoff verilator openroad klayout yosys gatesyn laypnr eqcheck poppy; do \
	  command -v $$tool > /dev/null 2>&1 || { echo "missing tool: $$tool"; exit 1; }; \
	done
