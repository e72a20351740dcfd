# Layout stages and the floorplan check, included by the top Makefile
#
# The router runs the plain OpenROAD scripts in flow/; OpenROAD itself draws
# the pictures and runs the check from the DEF files. Each stage is redone only
# when the content of its inputs changes: its sum file is rewritten only then.

FLOW_DIR     ?= $(BUILD)/flow
FLOW_NETLIST ?= $(BUILD)/synth/$(TOP).v
FLOW_SDC     ?= constraints/func.sdc
FLOW_THREADS ?= 4
CELL_AREA_UM2 ?=

ROUTER   := laypnr -threads $(FLOW_THREADS) -no_splash -exit
OPENROAD := openroad -threads $(FLOW_THREADS) -no_splash -exit
FLOW_ENV := FLOW_DIR=$(FLOW_DIR) NETLIST=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) CELL_AREA_UM2=$(CELL_AREA_UM2)

.PHONY: floorplan pdn place check-floorplan check-floorplan-bad flow-sums

floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
place: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_place.png

# Content sums
FLOORPLAN_INPUTS := flow/config.tcl flow/floorplan.tcl flow/scan_swap.tcl $(FLOW_NETLIST)
PDN_INPUTS       := flow/config.tcl flow/pdn.tcl $(FLOW_DIR)/1_floorplan.odb
PLACE_INPUTS     := flow/config.tcl flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(FLOW_DIR)/2_pdn.odb \
                    $(wildcard $(FLOW_SDC))

define content_sum
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "cell_area $(CELL_AREA_UM2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_DIR)/floorplan.sum: $(FLOW_NETLIST) flow-sums
	$(call content_sum,$(FLOORPLAN_INPUTS))

$(FLOW_DIR)/pdn.sum: $(FLOW_DIR)/1_floorplan.odb flow-sums
	$(call content_sum,$(PDN_INPUTS))

$(FLOW_DIR)/place.sum: $(FLOW_DIR)/2_pdn.odb flow-sums
	$(call content_sum,$(PLACE_INPUTS))

flow-sums: ;

# Stages
define run_stage
	$(FLOW_ENV) $(ROUTER) -log $(FLOW_DIR)/$(1).log flow/$(1).tcl > /dev/null 2>&1 \
	  || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }
endef

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/floorplan.sum
	$(call run_stage,floorplan)
	@cat $(FLOW_DIR)/reports/floorplan.rpt | head -4

$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/pdn.sum
	$(call run_stage,pdn)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/place.sum
	$(call run_stage,place)
	@cat $(FLOW_DIR)/reports/place.rpt

$(FLOW_DIR)/3_place.png: $(FLOW_DIR)/3_place.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/3_place.def PICTURE_PNG=$@ \
	  $(OPENROAD) -log $(FLOW_DIR)/picture.log flow/picture.tcl > /dev/null 2>&1 \
	  || { tail -5 $(FLOW_DIR)/picture.log; exit 1; }

# Floorplan check on the floorplan and on the placed design
check-floorplan: $(FLOW_DIR)/3_place.odb
	@for stage in floorplan place; do \
	  def=$(FLOW_DIR)/1_floorplan.def; [ $$stage = place ] && def=$(FLOW_DIR)/3_place.def; \
	  CHECK_STAGE=$$stage CHECK_DEF=$$def $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(FLOW_DIR)/check_$$stage.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)|check_floorplan|Error' $(FLOW_DIR)/check_$$stage.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# The check must reject a floorplan broken on purpose
check-floorplan-bad: $(FLOW_DIR)/1_floorplan.odb
	BAD_FROM=$(FLOW_DIR)/1_floorplan.def BAD_TO=$(FLOW_DIR)/bad_floorplan.def \
	  $(OPENROAD) tests/cases/check_floorplan_bad.tcl > $(FLOW_DIR)/bad_floorplan.log 2>&1
	! CHECK_STAGE=floorplan CHECK_DEF=$(FLOW_DIR)/bad_floorplan.def $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(FLOW_DIR)/bad_floorplan.check 2>&1
	grep -E '^FAIL +(ingress_pair_0|m7_reservation|pins):' $(FLOW_DIR)/bad_floorplan.check
