# Clock tree, routing, ECO, final views and their checks, included by the top Makefile
#
# The router (laypnr) runs the plain OpenROAD scripts in flow/; KLayout streams
# the GDS and OpenROAD draws the picture and runs the clock report. Each stage is
# redone only when the content of its inputs changes: its sum file is
# rewritten only then.

FLOW_DIR      ?= $(BUILD)/flow
FLOW_SDC      ?= constraints/func.sdc
SHIFT_SDC     ?= constraints/shift.sdc
FLOW_THREADS  ?= 4
ROUTE_THREADS ?= 4
FINISH_FROM   ?= $(FLOW_DIR)/5_$(lastword $(ECO_ROUNDS)).odb
ECO_FROM      ?= $(FLOW_DIR)/5_route.odb
ECO_SPEF      ?= $(ECO_FROM:.odb=.spef)
CLOCK_LIMITS  ?=
SLVT_LIMIT    ?= 32

BACKEND_ROUTER   := laypnr -no_splash -exit
BACKEND_OPENROAD := openroad -threads $(FLOW_THREADS) -no_splash -exit
BACKEND_ENV      := FLOW_DIR=$(FLOW_DIR) SDC_FILE=$(FLOW_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC)
BACKEND_CONFIG   := flow/config.tcl flow/config_backend.tcl
PLATFORM         := $(FLOW_HOME)/platforms/asap7
GDS_LEFS         := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
                    $(foreach vt,L SL R,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                    $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram7_256x256.lef
GDS_CELLS        := $(foreach vt,L SL R,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_EMPTY        := fakeram_256x128 fakeram7_256x256
space            := $() $()

.PHONY: cts route finish $(ECO_ROUNDS) hold-classes check-clocks check-clocks-selftest check-vt check-vt-selftest check-layout \
        check-spares check-spares-selftest spare-near backend-sums

cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_route.odb
finish: $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.png
# ECO rounds on the routed database, each from the last one's extraction: SS
# with the clock edits, then hold at FF alone, since with both corners in one
# session the divided clocks take the slow latency up to their dividers at FF
# too, then slew, load and setup at SS behind the new hold cells, and hold at
# FF again for what that setup repair took back. Each round times its own new
# wires from their global routes before it ends, and mends what its own
# extraction still shows. Each round's target ends with the final stage.
ECO_ROUNDS := eco eco2 eco3 eco4
ECO_LAST   := $(lastword $(ECO_ROUNDS))
ECO_REPAIR := design setup hold

# One round: name, database and parasitics it starts from, corners, repairs,
# clock edits (1 or empty)
define eco_round
$(1): $(FLOW_DIR)/5_$(1).odb
	$$(MAKE) --no-print-directory finish FINISH_FROM=$(FLOW_DIR)/5_$(1).odb

$(FLOW_DIR)/$(1).sum: $(2) backend-sums
	$$(call backend_sum,$(BACKEND_CONFIG) flow/eco.tcl flow/spef_without.py $(if $(6),flow/eco_clock.tcl) $(2) $(3) $(FLOW_SDC) $(SHIFT_SDC),corner $(4)$(if $(6), clock)$(if $(filter-out $(5),$(ECO_REPAIR)), $(5)) threads $(FLOW_THREADS))

$(FLOW_DIR)/5_$(1).odb: $(FLOW_DIR)/$(1).sum
	$$(call run_backend,eco,$(FLOW_THREADS),ECO_CLOCK=$(or $(6),0) ECO_STEPS="$(5)" ECO_FROM=$(2) ECO_SPEF=$(3) ECO_CORNER="$(4)" ECO_TO=$(FLOW_DIR)/5_$(1),$(1))
	@cat $(FLOW_DIR)/reports/eco_5_$(1).rpt
endef

ECO_DB := $(FLOW_DIR)/5_
$(eval $(call eco_round,eco,$(ECO_FROM),$(ECO_SPEF),ss,$(ECO_REPAIR),1))
$(eval $(call eco_round,eco2,$(ECO_DB)eco.odb,$(ECO_DB)eco.spef,ff,design hold,))
$(eval $(call eco_round,eco3,$(ECO_DB)eco2.odb,$(ECO_DB)eco2.spef,ss,design setup,))
$(eval $(call eco_round,eco4,$(ECO_DB)eco3.odb,$(ECO_DB)eco3.spef,ff,hold,))

# Content sums
CTS_INPUTS    := $(BACKEND_CONFIG) flow/cts.tcl flow/scan_reorder.tcl $(FLOW_DIR)/3_place.odb $(FLOW_SDC) $(SHIFT_SDC)
ROUTE_INPUTS  := $(BACKEND_CONFIG) flow/route.tcl $(FLOW_DIR)/4_cts.odb $(FLOW_SDC) $(SHIFT_SDC)
FINISH_INPUTS := $(BACKEND_CONFIG) flow/finish.tcl flow/stream_gds.py $(FINISH_FROM)
CLOCK_INPUTS  := $(BACKEND_CONFIG) scripts/clock_report.tcl $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.spef $(FLOW_SDC)

define backend_sum
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_DIR)/cts.sum: $(FLOW_DIR)/3_place.odb backend-sums
	$(call backend_sum,$(CTS_INPUTS))

$(FLOW_DIR)/route.sum: $(FLOW_DIR)/4_cts.odb backend-sums
	$(call backend_sum,$(ROUTE_INPUTS),threads $(ROUTE_THREADS))

$(FLOW_DIR)/finish.sum: $(FINISH_FROM) backend-sums
	$(call backend_sum,$(FINISH_INPUTS),from $(FINISH_FROM))

$(FLOW_DIR)/clocks.sum: $(FLOW_DIR)/6_final.gds backend-sums
	$(call backend_sum,$(CLOCK_INPUTS),limits $(CLOCK_LIMITS))

backend-sums: ;

# Stages
define run_backend
	$(BACKEND_ENV) $(3) $(BACKEND_ROUTER) -threads $(2) -log $(FLOW_DIR)/$(or $(4),$(1)).log flow/$(1).tcl > /dev/null 2>&1 \
	  || { tail -20 $(FLOW_DIR)/$(or $(4),$(1)).log; exit 1; }
endef

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/cts.sum
	$(call run_backend,cts,$(FLOW_THREADS))
	@cat $(FLOW_DIR)/reports/cts.rpt

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/route.sum
	$(call run_backend,route,$(ROUTE_THREADS))
	@cat $(FLOW_DIR)/reports/route.rpt

# Final database, netlist and parasitics, then the GDS by KLayout
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/finish.sum
	$(call run_backend,finish,$(FLOW_THREADS),FINISH_FROM=$(FINISH_FROM))
	cp $(FINISH_FROM:.odb=.spef) $(FLOW_DIR)/6_final.spef
	klayout -zz -r flow/stream_gds.py -rd def_file=$(FLOW_DIR)/6_final.def -rd gds_file=$(FLOW_DIR)/6_final.part.gds \
	  -rd lyt=$(PLATFORM)/KLayout/asap7.lyt -rd lefs=$(subst $(space),:,$(strip $(GDS_LEFS))) \
	  -rd cells=$(subst $(space),:,$(strip $(GDS_CELLS))) -rd empty=$(subst $(space),:,$(GDS_EMPTY)) \
	  > $(FLOW_DIR)/stream_gds.log 2>&1 || { tail -5 $(FLOW_DIR)/stream_gds.log; exit 1; }
	mv $(FLOW_DIR)/6_final.part.gds $@
	@tail -1 $(FLOW_DIR)/stream_gds.log

$(FLOW_DIR)/6_final.png: $(FLOW_DIR)/6_final.gds
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/6_final.def PICTURE_PNG=$@ \
	  $(BACKEND_OPENROAD) -log $(FLOW_DIR)/final_picture.log flow/picture.tcl > /dev/null 2>&1 \
	  || { tail -5 $(FLOW_DIR)/final_picture.log; exit 1; }

# Clock targets at SS, then FF, one corner a session
# The stamp is written only when both corners pass, so a miss is reported again
# on every call.
check-clocks: $(FLOW_DIR)/reports/clocks.ok

$(FLOW_DIR)/reports/clocks.ok: $(FLOW_DIR)/clocks.sum
	@rm -f $@
	@failed=0; for corner in ss ff; do \
	  CLOCK_CORNER=$$corner CLOCK_DEF=$(FLOW_DIR)/6_final.def CLOCK_SPEF=$(FLOW_DIR)/6_final.spef \
	  CLOCK_REPORT=$(FLOW_DIR)/reports/clock_$$corner.rpt CLOCK_LIMITS="$(CLOCK_LIMITS)" \
	    $(BACKEND_OPENROAD) scripts/clock_report.tcl > $(FLOW_DIR)/clock_$$corner.log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL) |^clock_report|^Error' $(FLOW_DIR)/clock_$$corner.log || failed=1; \
	done; [ $$failed -eq 0 ]
	@touch $@

# The report must fail on skew and landing targets that no tree meets
check-clocks-selftest: $(FLOW_DIR)/6_final.gds
	! CLOCK_CORNER=ss CLOCK_DEF=$(FLOW_DIR)/6_final.def CLOCK_SPEF=$(FLOW_DIR)/6_final.spef \
	  CLOCK_REPORT=$(FLOW_DIR)/reports/clock_selftest.rpt CLOCK_LIMITS="skew=1 landing=1" \
	  $(BACKEND_OPENROAD) scripts/clock_report.tcl > $(FLOW_DIR)/clock_selftest.log 2>&1
	grep -E '^FAIL +clk_core skew' $(FLOW_DIR)/clock_selftest.log
	grep -E '^FAIL +clk_port landing' $(FLOW_DIR)/clock_selftest.log

# Vt mix of the final layout
check-vt: $(FLOW_DIR)/6_final.gds
	tclsh scripts/vt_mix.tcl $(FLOW_DIR)/6_final.def $(SLVT_LIMIT) $(FLOW_DIR)/reports/vt_mix.rpt

# The check must fail on a limit that the layout cannot meet
check-vt-selftest: $(FLOW_DIR)/6_final.gds
	! tclsh scripts/vt_mix.tcl $(FLOW_DIR)/6_final.def 1 > $(FLOW_DIR)/vt_selftest.log
	grep -E '^FAIL SLVT share' $(FLOW_DIR)/vt_selftest.log

# Hold endpoints of the final layout by class at FF, both modes, with the hold
# cells that lead to each class (scripts/hold_classes.tcl)
hold-classes: $(FLOW_DIR)/6_final.gds
	@for mode in func shift; do \
	  HOLD_DB=$(FLOW_DIR)/6_final.odb HOLD_SPEF=$(FLOW_DIR)/6_final.spef HOLD_MODE=$$mode HOLD_CORNER=ff \
	  HOLD_REPORT=$(FLOW_DIR)/reports/hold_classes_$$mode.rpt HOLD_DUMP=$(FLOW_DIR)/reports/hold_classes_$$mode.tsv \
	    $(BACKEND_ROUTER) -threads $(FLOW_THREADS) -log $(FLOW_DIR)/hold_classes_$$mode.log scripts/hold_classes.tcl \
	    > /dev/null 2>&1 || { tail -5 $(FLOW_DIR)/hold_classes_$$mode.log; exit 1; }; \
	  cat $(FLOW_DIR)/reports/hold_classes_$$mode.rpt; \
	done

# Floorplan rules on the final layout: utilization, M7 reservation, taps, pins
check-layout: $(FLOW_DIR)/6_final.gds
	CHECK_STAGE=place CHECK_DEF=$(FLOW_DIR)/6_final.def $(BACKEND_OPENROAD) scripts/check_floorplan.tcl \
	  > $(FLOW_DIR)/check_final.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)|check_floorplan|Error' $(FLOW_DIR)/check_final.log; exit $$status

# Spare cells of a stage's DEF, the final one unless SPARE_DEF names another
# (SPARE_DEF=$(FLOW_DIR)/3_place.def after placement); the DEF is checked as it
# stands, against the list that the placement stage wrote
SPARE_DEF  ?= $(FLOW_DIR)/6_final.def
SPARE_LIST ?= $(FLOW_DIR)/reports/spares.txt

check-spares: $(SPARE_DEF) $(SPARE_LIST)
	SPARE_DEF=$(SPARE_DEF) SPARE_LIST=$(SPARE_LIST) $(BACKEND_OPENROAD) scripts/spare_report.tcl \
	  > $(FLOW_DIR)/check_spares.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|INFO) |^spare_report|Error' $(FLOW_DIR)/check_spares.log; \
	  [ $$status -eq 0 ] && grep -q '^spare_report: all checks pass' $(FLOW_DIR)/check_spares.log

# The check must fail on a used spare output and on a missing spare
check-spares-selftest: $(SPARE_DEF) $(SPARE_LIST)
	BAD_FROM=$(SPARE_DEF) BAD_TO=$(FLOW_DIR)/spares_bad.def \
	  $(BACKEND_OPENROAD) tests/cases/spare_report_bad.tcl > $(FLOW_DIR)/spares_bad.log 2>&1
	! SPARE_DEF=$(FLOW_DIR)/spares_bad.def SPARE_LIST=$(SPARE_LIST) $(BACKEND_OPENROAD) scripts/spare_report.tcl \
	  > $(FLOW_DIR)/spares_bad.check 2>&1
	grep -E '^FAIL +present:' $(FLOW_DIR)/spares_bad.check
	grep -E '^FAIL +open_outputs:' $(FLOW_DIR)/spares_bad.check

# Nearest spare groups to each pin of a net of the final layout (NET=name)
spare-near: $(SPARE_DEF) $(SPARE_LIST)
	@[ -n "$(NET)" ] || { echo "spare-near: give NET=name"; exit 1; }
	@SPARE_DEF=$(SPARE_DEF) SPARE_LIST=$(SPARE_LIST) SPARE_NET='$(NET)' $(BACKEND_OPENROAD) scripts/spare_report.tcl \
	  > $(FLOW_DIR)/spare_near.log 2>&1; grep -E '^(NEAR|FAIL) ' $(FLOW_DIR)/spare_near.log
