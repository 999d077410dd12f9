# =============================================================================
# route.mk  Top clock tree, routing, final database and views
# =============================================================================

# The top's later stages run in a work area of their own, seeded with the
# placed database, so that placement can go on beside them. Each stage
# follows a stamp of its inputs' content, as the Makefile's stages do, and
# restarts from the database of the stage before.
TOP_ROUTE_HOME ?= $(BUILD)/cfec_top/route
TOP_FINAL      ?= $(BUILD)/cfec_top/final
ROUTE_RESULTS   = $(TOP_ROUTE_HOME)/results/asap7/cfec_top/base
ROUTE_LOGS      = $(TOP_ROUTE_HOME)/logs/asap7/cfec_top/base
ROUTE_REPORTS   = $(TOP_ROUTE_HOME)/reports/asap7/cfec_top/base

# The tree builder spends skew on data paths unless a limit bounds it, so the
# top's tree is held to the 30 ps that the stage budget assumes, with the
# lanes' inside insertion counted at their pins. The router's own steps wrap
# the top's hooks: a retune of the tree, and the trunk layers.
CFEC_MAX_SKEW  = 30

# laypnr's hold repair goes on padding ends that already meet its margin
# unless told -hold_missed_only: 5,330 of the 5,909 buffers of release 1.0's
# global route stage went to such ends.
CFEC_HOLD_REPAIR_ARGS = -hold_missed_only

TOP_ROUTE_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/cfec_top/config.mk \
                 WORK_HOME=$(abspath $(TOP_ROUTE_HOME)) CFEC_LANE_VIEWS=$(abspath $(LANE_VIEWS)) \
                 CTS_ARGS="-sink_clustering_enable -repair_clock_nets -max_skew $(CFEC_MAX_SKEW)" \
                 CFEC_MAX_SKEW=$(CFEC_MAX_SKEW) CFEC_HOLD_REPAIR_ARGS=$(CFEC_HOLD_REPAIR_ARGS) \
                 POST_CTS_TCL=$(CURDIR)/tools/route_clock_tree.tcl \
                 PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/tools/route_global.tcl

LANE_VIEW_FILES = $(LANE_VIEWS)/cfec_lane.lef $(LANE_VIEWS)/cfec_lane_slow.lib \
                  $(LANE_VIEWS)/cfec_lane_typical.lib $(LANE_VIEWS)/cfec_lane_fast.lib
ROUTE_SCRIPTS   = flow/cfec_top/route.mk flow/cfec_top/route_common.tcl tools/route.mk \
                  tools/route_clock_tree.tcl tools/route_global.tcl

# A stamp of content, rewritten only when that changes. The files named
# first are made before the stamp is compared, the lane's views among them,
# since a clean build reaches the top's later stages with only the slow
# Liberty that synthesis needed.
define route_stamp
$(STAMPS)/$(1): $(2) FORCE
	@mkdir -p $(STAMPS)
	@sha256sum $(sort $(2) $(3)) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "inputs of $(1) changed"; fi
endef

$(eval $(call route_stamp,cts-top,$(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(LANE_VIEW_FILES), \
    $(ROUTE_SCRIPTS) $(wildcard flow/cfec_top/clock_tree*.tcl constraints/cfec_top_*.sdc)))
$(eval $(call route_stamp,grt-top,$(ROUTE_RESULTS)/4_cts.odb, \
    $(ROUTE_SCRIPTS) $(wildcard flow/cfec_top/route_global*.tcl)))
$(eval $(call route_stamp,route-top,$(ROUTE_RESULTS)/5_1_grt.odb, \
    $(ROUTE_SCRIPTS) $(wildcard flow/cfec_top/route_detail*.tcl)))
$(eval $(call route_stamp,eco-top,$(ROUTE_RESULTS)/5_route.odb $(LANE_VIEW_FILES), \
    $(ROUTE_SCRIPTS) flow/cfec_top/eco.tcl flow/extraction.tcl constraints/cfec_top_func.sdc))
$(eval $(call route_stamp,final-top,$(ROUTE_RESULTS)/5_5_hold.odb $(LANE_VIEWS)/cfec_lane.gds, \
    $(ROUTE_SCRIPTS) flow/extraction.tcl $(wildcard flow/cfec_top/final*.tcl)))
$(eval $(call route_stamp,views-top,$(ROUTE_RESULTS)/6_final.odb $(ROUTE_RESULTS)/6_final.gds \
    $(LANE_VIEW_FILES), $(ROUTE_SCRIPTS) flow/cfec_top/final_views.tcl \
    $(wildcard constraints/cfec_top_*.sdc)))

# -----------------------------------------------------------------------------
# Clock tree, routing and final database
# -----------------------------------------------------------------------------

# The flow is told not to remake the netlist and constraints, which this
# work area does not hold.
ROUTE_STAGES = $(TOP_ROUTE_ORFS) -o $(abspath $(ROUTE_RESULTS))/1_2_yosys.v \
               -o $(abspath $(ROUTE_RESULTS))/1_2_yosys.sdc

$(ROUTE_RESULTS)/4_cts.odb: $(STAMPS)/cts-top
	mkdir -p $(ROUTE_RESULTS)
	cp $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(ROUTE_RESULTS)/
	$(ROUTE_STAGES) do-4_1_cts do-4_cts

$(ROUTE_RESULTS)/5_1_grt.odb: $(STAMPS)/grt-top
	$(ROUTE_STAGES) do-5_1_grt

$(ROUTE_RESULTS)/5_route.odb: $(STAMPS)/route-top
	$(ROUTE_STAGES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Hold buffers that the routed top's single-corner timing shows to be spare
# come off the paths that miss setup by a few ps, in an ECO between routing
# and the final stage. The SS session lists each path under the target with
# the hold buffers on it, the FF session times hold through each of those
# buffers, and a third session takes them off and routes the joined nets.
# The last session times what is left.
TOP_ECO         = $(BUILD)/cfec_top/eco
TOP_ECO_TARGET  = 8
TOP_ECO_SESSION = CFEC_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) CFEC_LANE_VIEWS=$(abspath $(LANE_VIEWS)) \
                  CFEC_ECO_SETUP_TARGET=$(TOP_ECO_TARGET) CFEC_HOLD_MARGIN=10 \
                  timeout 3600 $(LAYPNR) -threads $(THREADS) -exit flow/cfec_top/eco.tcl

$(TOP_ECO)/setup.txt: $(STAMPS)/eco-top
	rm -rf $(TOP_ECO)
	mkdir -p $(TOP_ECO)
	CFEC_ECO_STEP=measure CFEC_CORNER=slow CFEC_DB=$(abspath $(ROUTE_RESULTS))/5_route.odb \
	    CFEC_TABLE=$(abspath $@) $(TOP_ECO_SESSION) > $@.log 2>&1 || { tail -30 $@.log; exit 1; }

$(TOP_ECO)/hold.txt: $(TOP_ECO)/setup.txt
	CFEC_ECO_STEP=measure CFEC_CORNER=fast CFEC_DB=$(abspath $(ROUTE_RESULTS))/5_route.odb \
	    CFEC_CANDIDATES=$(abspath $<) CFEC_TABLE=$(abspath $@) $(TOP_ECO_SESSION) > $@.log 2>&1 \
	    || { tail -30 $@.log; exit 1; }

$(ROUTE_RESULTS)/5_4_eco.odb: $(TOP_ECO)/setup.txt $(TOP_ECO)/hold.txt
	CFEC_ECO_STEP=apply CFEC_DB=$(abspath $(ROUTE_RESULTS))/5_route.odb CFEC_OUT=$(abspath $@) \
	    CFEC_SETUP_TABLE=$(abspath $(TOP_ECO))/setup.txt CFEC_HOLD_TABLE=$(abspath $(TOP_ECO))/hold.txt \
	    $(TOP_ECO_SESSION) > $(TOP_ECO)/apply.log 2>&1 || { tail -30 $(TOP_ECO)/apply.log; exit 1; }
	grep '^ECO:' $(TOP_ECO)/apply.log

# The hold ends that the routed wires leave under the target at FF get a
# buffer each, beside their register, in a session of their own.
TOP_HOLD_FIX_TARGET = 3

$(ROUTE_RESULTS)/5_5_hold.odb: $(ROUTE_RESULTS)/5_4_eco.odb
	CFEC_ECO_STEP=hold CFEC_DB=$(abspath $<) CFEC_OUT=$(abspath $@) \
	    CFEC_HOLD_FIX_TARGET=$(TOP_HOLD_FIX_TARGET) \
	    $(TOP_ECO_SESSION) > $(TOP_ECO)/hold_fix.log 2>&1 || { tail -30 $(TOP_ECO)/hold_fix.log; exit 1; }
	grep '^ECO:' $(TOP_ECO)/hold_fix.log

$(TOP_ECO)/result.txt: $(ROUTE_RESULTS)/5_5_hold.odb
	CFEC_ECO_STEP=measure CFEC_CORNER=slow CFEC_DB=$(abspath $<) \
	    CFEC_TABLE=$(abspath $@) $(TOP_ECO_SESSION) > $@.log 2>&1 || { tail -30 $@.log; exit 1; }
	@echo "ECO result: $$(grep -c '^setup' $@) endpoints under $(TOP_ECO_TARGET) ps at SS"

# The stock final stage reads 6_1_fill.odb, which its fill step would copy
# from 5_route.odb while metal fill is off. The ECO's database takes its
# place, so that the final database and its views hold the ECO.
$(ROUTE_RESULTS)/6_final.odb: $(STAMPS)/final-top $(TOP_ECO)/result.txt
	cp $(ROUTE_RESULTS)/5_5_hold.odb $(ROUTE_RESULTS)/6_1_fill.odb
	cp $(ROUTE_RESULTS)/5_route.sdc $(ROUTE_RESULTS)/6_1_fill.sdc
	$(ROUTE_STAGES) do-6_final.sdc do-6_report do-gds
	test -s $(ROUTE_RESULTS)/6_final.gds

$(ROUTE_RESULTS)/6_final.gds $(ROUTE_RESULTS)/6_final.def $(ROUTE_RESULTS)/6_final.v: \
    $(ROUTE_RESULTS)/6_final.odb

.PHONY: cts-top grt-top route-top eco-top final-top
eco-top:   $(TOP_ECO)/result.txt
cts-top:   $(ROUTE_RESULTS)/4_cts.odb
grt-top:   $(ROUTE_RESULTS)/5_1_grt.odb
route-top: $(ROUTE_RESULTS)/5_route.odb
final-top: $(ROUTE_RESULTS)/6_final.odb

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# Every corner's Liberty, parasitics and the SDC of each mode are written in
# a session of their own, because a session with several corners loaded
# gives the fast view the slow clock-to-output.
TOP_CORNERS = slow typical fast
TOP_MODES   = func shift
TOP_VIEWS   = $(TOP_FINAL)/cfec_top.gds $(TOP_FINAL)/cfec_top.def $(TOP_FINAL)/cfec_top.v \
              $(TOP_FINAL)/cfec_top.lef $(foreach corner,$(TOP_CORNERS),$(TOP_FINAL)/cfec_top_$(corner).lib \
              $(TOP_FINAL)/cfec_top_$(corner).spef) $(foreach mode,$(TOP_MODES),$(TOP_FINAL)/cfec_top_$(mode).sdc)

$(TOP_FINAL)/views.done: $(STAMPS)/views-top
	rm -rf $(TOP_FINAL)
	mkdir -p $(TOP_FINAL)
	cp $(ROUTE_RESULTS)/6_final.gds $(TOP_FINAL)/cfec_top.gds
	cp $(ROUTE_RESULTS)/6_final.def $(TOP_FINAL)/cfec_top.def
	cp $(ROUTE_RESULTS)/6_final.v $(TOP_FINAL)/cfec_top.v
	for corner in $(TOP_CORNERS); do \
	    CFEC_DB=$(abspath $(ROUTE_RESULTS))/6_final.odb CFEC_CORNER=$$corner \
	    CFEC_LANE_VIEWS=$(abspath $(LANE_VIEWS)) CFEC_OUT=$(abspath $(TOP_FINAL)) \
	    $(LAYPNR) -exit flow/cfec_top/final_views.tcl > $(TOP_FINAL)/$$corner.log 2>&1 \
	        || { tail -30 $(TOP_FINAL)/$$corner.log; exit 1; }; \
	done
	for mode in $(TOP_MODES); do \
	    CFEC_DB=$(abspath $(ROUTE_RESULTS))/6_final.odb CFEC_CORNER=slow CFEC_MODE=$$mode \
	    CFEC_LANE_VIEWS=$(abspath $(LANE_VIEWS)) CFEC_OUT=$(abspath $(TOP_FINAL)) \
	    $(LAYPNR) -exit flow/cfec_top/final_views.tcl > $(TOP_FINAL)/$$mode.log 2>&1 \
	        || { tail -30 $(TOP_FINAL)/$$mode.log; exit 1; }; \
	done
	for view in $(TOP_VIEWS); do test -s $$view || { echo "missing $$view"; exit 1; }; done
	touch $@

.PHONY: views-top
views-top: $(TOP_FINAL)/views.done
