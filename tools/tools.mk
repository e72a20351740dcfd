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
