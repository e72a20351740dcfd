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

$(SYNTH_DIR)/$(TOP).ref.v: $(RTL_FILES) $(SYNTH_DIR)/stage_depth
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) -G STAGE_DEPTH=$(STAGE_DEPTH) \
	  --findings $(SYNTH_DIR)/$(TOP).ref.findings -o $@ $(RTL_FILES) > $(SYNTH_DIR)/$(TOP).ref.log 2>&1 \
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
