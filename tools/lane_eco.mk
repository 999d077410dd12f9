# =============================================================================
# lane_eco.mk  Lane hold repair options and forwarded clock ECO
# =============================================================================

# Each round times the transmit window of a routed database at SS and at FF,
# one corner a session, for the forwarded branch as it is and for every other
# master of each delay buffer, and then makes the best changes in a session
# of its own. A resized buffer is placed and routed again, and its new wires
# can move the window by about 1 ps, so a second round trims what the first
# leaves. The last pair of sessions times the result.

LANE_ECO     = $(BUILD)/cfec_lane/eco
ECO_INPUTS   = flow/cfec_lane/eco.tcl flow/cfec_lane/forward_clock.tcl constraints/cfec_lane_func.sdc
ECO_SESSION  = CFEC_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
               timeout 1800 $(LAYPNR) -threads $(THREADS) -exit flow/cfec_lane/eco.tcl

# Window table $(1) of database $(3) at corner $(2)
define eco_window
$(1): $(3) $(ECO_INPUTS)
	mkdir -p $(LANE_ECO)
	CFEC_ECO_STEP=measure CFEC_CORNER=$(2) CFEC_DB=$(abspath $(3)) CFEC_TABLE=$(abspath $(1)) \
	    $(ECO_SESSION) > $(1).log 2>&1 || { tail -30 $(1).log; exit 1; }
endef

# Round $(1) from database $(2) to database $(3)
define eco_round
$(eval $(call eco_window,$(LANE_ECO)/round_$(1)_slow.txt,slow,$(2)))
$(eval $(call eco_window,$(LANE_ECO)/round_$(1)_fast.txt,fast,$(2)))
$(3): $(2) $(LANE_ECO)/round_$(1)_slow.txt $(LANE_ECO)/round_$(1)_fast.txt
	CFEC_ECO_STEP=apply CFEC_DB=$(abspath $(2)) CFEC_OUT=$(abspath $(3)) \
	    CFEC_TABLES="slow=$(abspath $(LANE_ECO))/round_$(1)_slow.txt fast=$(abspath $(LANE_ECO))/round_$(1)_fast.txt" \
	    $(ECO_SESSION) > $(LANE_ECO)/round_$(1).log 2>&1 || { tail -30 $(LANE_ECO)/round_$(1).log; exit 1; }
endef

$(eval $(call eco_round,1,$(LANE_RESULTS)/5_route.odb,$(LANE_ECO)/round_1.odb))
$(eval $(call eco_round,2,$(LANE_ECO)/round_1.odb,$(LANE_RESULTS)/5_4_eco.odb))
$(eval $(call eco_window,$(LANE_ECO)/result_slow.txt,slow,$(LANE_RESULTS)/5_4_eco.odb))
$(eval $(call eco_window,$(LANE_ECO)/result_fast.txt,fast,$(LANE_RESULTS)/5_4_eco.odb))

# The stock flow's final stage reads 6_1_fill.odb, which its fill step copies
# from 5_route.odb while metal fill is off. The ECO's database takes its
# place, so that the final database and all that is written from it hold the
# ECO. The ECO's own window figures are made with it.
$(LANE_RESULTS)/6_1_fill.odb: $(LANE_RESULTS)/5_4_eco.odb
	cp $< $@
	cp $(LANE_RESULTS)/5_route.sdc $(LANE_RESULTS)/6_1_fill.sdc

$(LANE_RESULTS)/6_final.odb: $(LANE_RESULTS)/6_1_fill.odb $(LANE_ECO)/result_slow.txt $(LANE_ECO)/result_fast.txt

# Window slack of the routed lane, after each round, in ps
.PHONY: eco-lane
eco-lane: $(LANE_RESULTS)/6_1_fill.odb $(LANE_ECO)/result_slow.txt $(LANE_ECO)/result_fast.txt
	@for stage in round_1 round_2 result; do \
	    for corner in slow fast; do \
	        awk -v stage=$$stage -v corner=$$corner \
	            '$$1 == "branch" {printf "%-8s %-5s setup %6.1f  hold %6.1f\n", stage, corner, $$3, $$4}' \
	            $(LANE_ECO)/$${stage}_$$corner.txt; \
	    done; \
	done

# -----------------------------------------------------------------------------
# Hold repair of the lane's stages
# -----------------------------------------------------------------------------

# laypnr's hold repair goes on padding ends that already meet its margin
# unless told -hold_missed_only: 272 of the 274 buffers of release 1.2's
# global route stage went to such ends.
$(LANE_RESULTS)/4_cts.odb $(LANE_RESULTS)/5_1_grt.odb: export CFEC_HOLD_REPAIR_ARGS = -hold_missed_only
