FLOW_HOME ?= /opt/orfs/flow
LANE_BUILD ?= build/lane
LANE_RTL ?= rtl
LANE_SOURCES = $(addprefix $(LANE_RTL)/,hcp_lane.sv hcp_lane_in.sv hcp_ctx_lookup.sv hcp_compress.sv hcp_rec_fifo.sv hcp_sram_128x64.sv hcp_clock_gate.sv hcp_sync.sv)

# the platform overwrites DONT_USE_CELLS, so the list goes on the command line; DFFHQx4 has no scan twin
LANE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

LANE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/lane/config.mk \
	LANE_RTL=$(LANE_RTL) \
	WORK_HOME=$(LANE_BUILD) \
	RESULTS_DIR=$(LANE_BUILD) \
	LOG_DIR=$(LANE_BUILD)/logs \
	REPORTS_DIR=$(LANE_BUILD)/reports \
	OBJECTS_DIR=$(LANE_BUILD)/objects \
	NUM_CORES=8 \
	DONT_USE_CELLS='$(LANE_DONT_USE)'

.PHONY: lane-synth lane-floorplan lane-place lane-cts lane-route lane-final lane-check-floorplan check-floorplan-test
lane-synth: $(LANE_BUILD)/1_synth.odb
lane-floorplan: $(LANE_BUILD)/2_floorplan.odb
lane-place: $(LANE_BUILD)/3_place.odb
lane-cts: $(LANE_BUILD)/4_cts.odb
lane-route: $(LANE_BUILD)/5_route.odb
lane-final: $(LANE_BUILD)/6_final.gds

$(eval $(call content_stamp,lane-synth,$(LANE_SOURCES) flow/lane/config.mk))
$(LANE_BUILD)/1_synth.odb: $(STAMPS)/lane-synth.sha
	$(LANE_FLOW) clean_synth
	$(LANE_FLOW) synth

$(eval $(call content_stamp,lane-floorplan,flow/scripts/lane_floorplan.tcl flow/scripts/lane_pdn.tcl flow/scripts/scan_swap.tcl))
$(LANE_BUILD)/2_floorplan.odb: $(LANE_BUILD)/1_synth.odb $(STAMPS)/lane-floorplan.sha
	$(LANE_FLOW) RUN_SCRIPT=flow/scripts/lane_floorplan.tcl RUN_LOG_NAME_STEM=2_floorplan run
	test -f $@

$(eval $(call content_stamp,lane-place,flow/scripts/lane_place.tcl flow/scripts/lane_route_layers.tcl flow/scripts/scan_stitch.tcl flow/scripts/scan_common.tcl constraints/hcp_lane.sdc constraints/hcp_derate.sdc constraints/hcp_boundary.sdc))
$(LANE_BUILD)/3_place.odb: $(LANE_BUILD)/2_floorplan.odb $(STAMPS)/lane-place.sha
	$(LANE_FLOW) RUN_SCRIPT=flow/scripts/lane_place.tcl RUN_LOG_NAME_STEM=3_place run
	test -f $@

$(eval $(call content_stamp,lane-cts,flow/scripts/lane_cts.tcl flow/scripts/clock_leaves.tcl flow/scripts/cts_repair.tcl flow/scripts/sram_clocks.tcl flow/scripts/scan_restitch.tcl flow/scripts/scan_common.tcl flow/lane/backend.mk))
$(LANE_BUILD)/4_cts.odb: $(LANE_BUILD)/3_place.odb $(STAMPS)/lane-cts.sha
	$(LANE_FLOW) RUN_SCRIPT=flow/scripts/lane_cts.tcl RUN_LOG_NAME_STEM=4_cts run
	test -f $@

# global routing, then detailed routing and filler cells
$(eval $(call content_stamp,lane-grt,flow/scripts/lane_route_layers.tcl flow/scripts/lane_grt_layers.tcl flow/lane/backend.mk))
$(LANE_BUILD)/5_1_grt.odb: $(LANE_BUILD)/4_cts.odb $(STAMPS)/lane-grt.sha
	$(LANE_FLOW) do-5_1_grt

$(LANE_BUILD)/5_route.odb: $(LANE_BUILD)/5_1_grt.odb
	$(LANE_FLOW) DETAILED_ROUTE_END_ITERATION=$(LANE_ROUTE_ITERATIONS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# the router's passes are capped so that a run that does not converge still ends with a layout
LANE_ROUTE_ITERATIONS = 24

# views of the globally routed lane, so that the top can start before the lane's detailed route
LANE_EARLY ?= build/lane-early
LANE_EARLY_VIEWS = $(LANE_EARLY)/hcp_lane.lef $(foreach corner,slow typical fast,$(LANE_EARLY)/hcp_lane_$(corner).lib $(LANE_EARLY)/hcp_lane_$(corner).latency)
.PHONY: lane-early-views
lane-early-views: $(LANE_EARLY_VIEWS)

$(eval $(call content_stamp,lane-early-views,flow/scripts/block_abstract.tcl constraints/hcp_lane_abstract.sdc))
$(LANE_EARLY_VIEWS) &: $(LANE_BUILD)/5_1_grt.odb $(STAMPS)/lane-early-views.sha
	mkdir -p $(LANE_EARLY)
	for corner in slow typical fast; do \
	  $(LANE_FLOW) CORNERS=$$corner ABSTRACT_CORNER=$$corner ABSTRACT_SOURCE=5_1_grt ABSTRACT_DIR=$(LANE_EARLY) \
	    ABSTRACT_SDC=constraints/hcp_lane_abstract.sdc RUN_SCRIPT=flow/scripts/block_abstract.tcl RUN_LOG_NAME_STEM=5_abstract_$$corner run; \
	  test -s $(LANE_EARLY)/hcp_lane_$$corner.latency || exit 1; \
	done

# metal fill and the ECO with extracted parasitics
$(eval $(call content_stamp,lane-eco,flow/scripts/route_eco.tcl flow/scripts/htree_balance.tcl flow/scripts/gate_skew.tcl flow/scripts/hold_retune.tcl))
$(LANE_BUILD)/6_1_eco.odb: $(LANE_BUILD)/5_route.odb $(STAMPS)/lane-eco.sha
	$(LANE_FLOW) do-6_1_fill do-6_1_fill.sdc
	$(LANE_FLOW) DETAILED_ROUTE_END_ITERATION=$(LANE_ROUTE_ITERATIONS) RUN_SCRIPT=flow/scripts/route_eco.tcl RUN_LOG_NAME_STEM=6_eco run
	cp $(LANE_BUILD)/6_1_fill.odb $@

# threshold swaps on the last misses, as in the top, then the final report with extraction and GDS
LANE_VT_SETTINGS = VT_SETUP_MARGIN=5 VT_HOLD_MARGIN=3 VT_SLVT_SHARE=0.30
$(eval $(call content_stamp,lane-vt,flow/scripts/vt_eco.tcl flow/lane.mk))
$(LANE_BUILD)/6_final.gds: $(LANE_BUILD)/6_1_eco.odb $(STAMPS)/lane-vt.sha
	cp $(LANE_BUILD)/6_1_eco.odb $(LANE_BUILD)/6_1_fill.odb
	$(LANE_FLOW) $(LANE_VT_SETTINGS) RUN_SCRIPT=flow/scripts/vt_eco.tcl RUN_LOG_NAME_STEM=6_vt run
	$(LANE_FLOW) do-6_final.sdc do-6_report
	$(LANE_FLOW) do-gds

# the ECO alone on a copy of the routed lane, in a folder of its own
LANE_ECO ?= build/lane-eco
.PHONY: lane-eco lane-eco-run
lane-eco:
	rm -rf $(LANE_ECO)
	mkdir -p $(LANE_ECO)/logs $(LANE_ECO)/reports $(LANE_ECO)/objects
	cp $(LANE_BUILD)/6_1_fill_routed.odb $(LANE_ECO)/6_1_fill.odb
	cp $(LANE_BUILD)/6_1_fill.sdc $(LANE_BUILD)/5_route.sdc $(LANE_ECO)/
	cp -r $(LANE_BUILD)/objects/. $(LANE_ECO)/objects/
	$(MAKE) --no-print-directory LANE_BUILD=$(LANE_ECO) lane-eco-run

lane-eco-run:
	$(LANE_FLOW) DETAILED_ROUTE_END_ITERATION=$(LANE_ROUTE_ITERATIONS) RUN_SCRIPT=flow/scripts/route_eco.tcl RUN_LOG_NAME_STEM=6_eco run
	$(LANE_FLOW) do-6_final.sdc do-6_report

CHECK_FLOORPLAN = openroad -python -no_splash -exit flow/scripts/check_floorplan.py

lane-check-floorplan: $(LANE_BUILD)/3_place.odb
	$(CHECK_FLOORPLAN) --settings flow/lane/floorplan.toml $(LANE_BUILD)/2_floorplan.odb $<

# settings that ask for 40% utilization must be refused
check-floorplan-test: $(LANE_BUILD)/3_place.odb
	! $(CHECK_FLOORPLAN) --settings tests/cases/lane_floorplan_bad_utilization.toml $(LANE_BUILD)/2_floorplan.odb $< \
		> $(LANE_BUILD)/reports/check_floorplan_negative.log 2>&1
	grep "^FAIL floorplan/utilization" $(LANE_BUILD)/reports/check_floorplan_negative.log

# timing views and abstract of the routed lane, one corner per session
.PHONY: lane-abstract
LANE_VIEWS = $(foreach corner,slow typical fast,$(LANE_BUILD)/hcp_lane_$(corner).lib $(LANE_BUILD)/hcp_lane_$(corner).latency)
lane-abstract: $(LANE_BUILD)/hcp_lane.lef $(LANE_VIEWS)

$(eval $(call content_stamp,lane-abstract,flow/scripts/block_abstract.tcl constraints/hcp_lane_abstract.sdc))
$(LANE_BUILD)/hcp_lane.lef $(LANE_VIEWS) &: $(LANE_BUILD)/6_final.gds $(STAMPS)/lane-abstract.sha
	for corner in slow typical fast; do \
	  $(LANE_FLOW) CORNERS=$$corner ABSTRACT_CORNER=$$corner ABSTRACT_SDC=constraints/hcp_lane_abstract.sdc \
	    RUN_SCRIPT=flow/scripts/block_abstract.tcl RUN_LOG_NAME_STEM=6_abstract_$$corner run; \
	  test -s $(LANE_BUILD)/hcp_lane_$$corner.latency || exit 1; \
	done
