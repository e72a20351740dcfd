# Hand-off views for chip integration, included by the top Makefile after tools/backend.mk
#
# The router (laypnr) runs flow/views.tcl once for each corner, each in a
# session of its own, since a session with several corners gives the fast
# timing view the slow clock-to-output. The slow session also writes the
# abstract, the netlist and both modes' constraints. A corner is redone only
# when the content of its inputs changes.

VIEWS_DIR     ?= $(BUILD)/views
VIEWS_CORNERS := ss tt ff
VIEWS_THREADS ?= 4
SHIFT_SDC     ?= constraints/shift.sdc

VIEWS_ONCE    := $(addprefix $(VIEWS_DIR)/$(TOP),.lef .v .func.sdc .shift.sdc)
VIEWS_LIBS    := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEWS_SPEFS   := $(VIEWS_LIBS:.lib=.spef)
VIEWS_LATENCY := $(foreach corner,ss ff,$(VIEWS_DIR)/$(TOP)_latency_$(corner).rpt)
VIEWS_ALL     := $(VIEWS_DIR)/$(TOP).gds $(VIEWS_ONCE) $(VIEWS_LIBS) $(VIEWS_SPEFS) $(VIEWS_LATENCY)

.PHONY: views check-views check-views-selftest views-sums

views: $(VIEWS_ALL)
	@cd $(VIEWS_DIR) && ls -l $(notdir $(VIEWS_ALL))

# Content sums
VIEWS_INPUTS := $(BACKEND_CONFIG) flow/views.tcl $(FLOW_DIR)/6_final.odb $(FLOW_SDC)

define views_sum
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(VIEWS_DIR)/ss.sum: $(FLOW_DIR)/6_final.gds views-sums
	$(call views_sum,$(VIEWS_INPUTS) $(SHIFT_SDC),corner ss with abstract netlist constraints)

$(foreach corner,$(filter-out ss,$(VIEWS_CORNERS)),$(VIEWS_DIR)/$(corner).sum): $(VIEWS_DIR)/%.sum: $(FLOW_DIR)/6_final.gds views-sums
	$(call views_sum,$(VIEWS_INPUTS),corner $*)

views-sums: ;

# One corner a session
# Outputs of a failed session are removed, so that the next call runs it again.
define run_views
	@mkdir -p $(VIEWS_DIR)
	FLOW_DIR=$(FLOW_DIR) SDC_FILE=$(FLOW_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) VIEWS_DIR=$(VIEWS_DIR) \
	  VIEWS_CORNER=$(1) VIEWS_ONCE=$(2) laypnr -no_splash -exit -threads $(VIEWS_THREADS) \
	  -log $(VIEWS_DIR)/views_$(1).log flow/views.tcl > /dev/null 2>&1; status=$$?; \
	  for file in $(3); do \
	    [ -s $$file ] && [ $$file -nt $< ] || { echo "views: $$file not written"; status=1; }; \
	  done; \
	  [ $$status -eq 0 ] || { rm -f $(3); tail -20 $(VIEWS_DIR)/views_$(1).log; exit 1; }
	@grep -E '^worst slack' $(VIEWS_DIR)/views_$(1).log | sed 's/^/$(1) /'
endef

$(VIEWS_DIR)/$(TOP)_ss.lib $(VIEWS_DIR)/$(TOP)_ss.spef $(VIEWS_ONCE) &: $(VIEWS_DIR)/ss.sum
	$(call run_views,ss,1,$(VIEWS_DIR)/$(TOP)_ss.lib $(VIEWS_DIR)/$(TOP)_ss.spef $(VIEWS_ONCE))

$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_DIR)/%.sum
	$(call run_views,$*,0,$(VIEWS_DIR)/$(TOP)_$*.lib $(VIEWS_DIR)/$(TOP)_$*.spef)

$(VIEWS_DIR)/$(TOP).gds: $(FLOW_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# Latency report of the clock check
# The views carry the report as it stands: a missed clock target is printed but
# does not hold back the hand-off, while a report that is stale or cut short
# fails here.
$(VIEWS_LATENCY) &: $(FLOW_DIR)/clocks.sum
	@mkdir -p $(VIEWS_DIR)
	@fresh=1; for corner in ss ff; do \
	  [ $(FLOW_DIR)/reports/clock_$$corner.rpt -nt $< ] || fresh=0; \
	done; \
	[ $$fresh -eq 1 ] || $(MAKE) --no-print-directory check-clocks || echo "views: clock targets missed"
	@for corner in ss ff; do \
	  report=$(FLOW_DIR)/reports/clock_$$corner.rpt; \
	  [ $$report -nt $< ] && grep -qE '^(PASS|FAIL) +clk_port_out pin insertion' $$report \
	    || { echo "views: $$report is missing, stale or incomplete"; exit 1; }; \
	  grep -E '^FAIL ' $$report | sed "s/^/$$corner /"; \
	  cp $$report $(VIEWS_DIR)/$(TOP)_latency_$$corner.rpt; \
	done

# Corner order of the timing views, supply pins and M7 bands of the abstract
VIEWS_CHECK := python3 scripts/check_views.py --sdc $(VIEWS_DIR)/$(TOP).func.sdc --lef $(VIEWS_DIR)/$(TOP).lef \
               --bands $(FLOW_DIR)/reports/m7_reservation.rpt

check-views: $(VIEWS_ONCE) $(VIEWS_LIBS)
	$(VIEWS_CHECK) $(foreach corner,$(VIEWS_CORNERS),--lib $(corner)=$(VIEWS_DIR)/$(TOP)_$(corner).lib)

# The check must fail on a fast view that carries the slow corner's timing
check-views-selftest: $(VIEWS_ONCE) $(VIEWS_LIBS)
	! $(VIEWS_CHECK) --lib ss=$(VIEWS_DIR)/$(TOP)_ss.lib --lib ff=$(VIEWS_DIR)/$(TOP)_ss.lib \
	  > $(VIEWS_DIR)/check_views_selftest.log
	grep -E '^FAIL .*a faster view is not faster' $(VIEWS_DIR)/check_views_selftest.log
