# Chantilly-ILKN bridge: build, flow, checks and hand-off views

TOP         := ilkn_bridge
BUILD       := build
STAGE_DEPTH ?= 2
THREADS     ?= 4

RTL_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all lint bench model synth floorplan place check-floorplan signoff ci clean placement-picture

all: place

-include tools/tools.mk
-include tools/sim.mk
-include tools/backend.mk
-include tb/tb.mk
-include model/model.mk
-include tools/flow.mk
-include tb/scan.mk
-include tools/scan.mk
-include tools/views.mk

clean:
	rm -rf $(BUILD)/$(TOP)

# Placement picture: cells coloured by unit, macros, M7 bands and pin groups
FLOW_DIR     ?= $(BUILD)/flow
PICTURE_LEF  := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(foreach vt,L SL R,$(PICTURE_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PICTURE_LEF)/fakeram_256x128.lef $(PICTURE_LEF)/fakeram7_256x256.lef

placement-picture: $(FLOW_DIR)/6_final_place.png

$(FLOW_DIR)/6_final_place.png: $(FLOW_DIR)/6_final.def scripts/placement_picture.py flow/config.tcl
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/placement_picture.py -rd def_file=$< -rd png_file=$@ \
	  -rd config=flow/config.tcl -rd lefs=$(subst $() $(),:,$(strip $(PICTURE_LEFS)))

# Continuous integration, as .ci/run calls it
CI_CHECKS := lock,design,bench,coverage,mutants
SIGNOFF_JOBS ?= 12

ci-function:
	signoff run signoff/$(TOP).toml --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_function

ci-early: place
	signoff run signoff/$(TOP).toml --early $(BUILD)/flow/3_place.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_early

ci: check-tools ci-function synth place check-floorplan equivalence ci-early xcheck

# Whole flow from a clean checkout, ECO included, then the project's own checks
# and a full run of the sign-off command. Every check runs; any miss fails.
SIGNOFF_FULL_JOBS ?= 8

signoff-run:
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_FULL_JOBS) -D build=$(BUILD) --out $(BUILD)/signoff/$(TOP) --record

signoff: $(ECO_LAST)
	@status=0; \
	for check in check-layout check-clocks check-vt check-spares xcheck signoff-run; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory check-scan-4state SCAN_STAGE=$(FLOW_DIR)/6_final SCAN_ORDER= || status=1; \
	exit $$status
