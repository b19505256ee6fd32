TOP_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow

TOP_BUILD    ?= $(TOP_ROOT)/build/top
TOP_CONFIG   := $(TOP_ROOT)/flow/top/config.mk
TOP_SCRIPTS  := $(TOP_ROOT)/flow/scripts
TOP_RTL_DIR  ?= $(TOP_ROOT)/rtl
TOP_SDC      ?= $(TOP_ROOT)/constraints/hcp_top_flow.sdc
TOP_SDC_PARTS = $(wildcard $(dir $(TOP_SDC))*.sdc)
# The top is built against the routed lane's views, so that its tree and repairs see the lane's
# final clock latency and port timing at every corner.
TOP_LANE_DIR ?= $(TOP_ROOT)/build/lane
TOP_LANE_GDS ?= $(TOP_ROOT)/build/lane/6_final.gds
TOP_LANE_VIEWS = $(TOP_LANE_DIR)/hcp_lane.lef $(TOP_LANE_DIR)/hcp_lane_slow.lib $(TOP_LANE_DIR)/hcp_lane_fast.lib $(TOP_LANE_DIR)/hcp_lane_typical.lib

# The platform assigns DONT_USE_CELLS after the design configuration, so the
# list goes on the command line. DFFHQx4 is barred because it has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) RESULTS_DIR=$(TOP_BUILD) \
	LOG_DIR=$(TOP_BUILD)/logs REPORTS_DIR=$(TOP_BUILD)/reports OBJECTS_DIR=$(TOP_BUILD)/objects \
	TOP_RTL_DIR=$(TOP_RTL_DIR) SDC_FILE=$(TOP_SDC) LANE_VIEW_DIR=$(TOP_LANE_DIR) LANE_GDS=$(TOP_LANE_GDS) \
	DONT_USE_CELLS='$(TOP_DONT_USE)'

top_stage = $(TOP_FLOW) run RUN_SCRIPT=$(TOP_SCRIPTS)/$(1).tcl RUN_LOG_NAME_STEM=$(2)

.PHONY: top-synth top-floorplan top-place
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place: $(TOP_BUILD)/3_place.odb

# synthesis, with the lane as a black box
$(eval $(call content_stamp,top-synth,$(sort $(wildcard $(TOP_RTL_DIR)/*.sv)) $(TOP_SDC) $(TOP_CONFIG) $(TOP_ROOT)/flow/top/synth_canonicalize.tcl))
$(TOP_BUILD)/1_synth.v: $(STAMPS)/top-synth.sha
	$(TOP_FLOW) clean_synth
	$(TOP_FLOW) $(TOP_BUILD)/1_2_yosys.v
	cp $(TOP_BUILD)/1_2_yosys.v $@

# the netlist joined to the lane's and the SRAMs' views
# the flow's constraints read the lane's latency tables and use the H-tree script's procedures
$(eval $(call content_stamp,top-link,$(TOP_SDC_PARTS) $(TOP_LANE_VIEWS) $(TOP_LANE_DIR)/hcp_lane_slow.latency $(TOP_LANE_DIR)/hcp_lane_fast.latency $(TOP_SCRIPTS)/htree_balance.tcl))
$(TOP_BUILD)/1_synth.odb: $(TOP_BUILD)/1_synth.v $(STAMPS)/top-link.sha
	$(TOP_FLOW) do-1_synth

$(eval $(call content_stamp,top-floorplan,$(TOP_SCRIPTS)/top_floorplan.tcl $(TOP_SCRIPTS)/scan_swap.tcl))
$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/1_synth.odb $(STAMPS)/top-floorplan.sha
	$(call top_stage,top_floorplan,2_1_floorplan)

$(eval $(call content_stamp,top-pins,$(TOP_SCRIPTS)/top_pins.tcl))
$(TOP_BUILD)/2_2_pins.odb: $(TOP_BUILD)/2_1_floorplan.odb $(STAMPS)/top-pins.sha
	$(call top_stage,top_pins,2_2_pins)

$(eval $(call content_stamp,top-pdn,$(TOP_SCRIPTS)/top_pdn.tcl))
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_2_pins.odb $(STAMPS)/top-pdn.sha
	$(call top_stage,top_pdn,2_3_pdn)
	@cmp -s $(TOP_BUILD)/hcp_top_power.toml $(TOP_ROOT)/signoff/hcp_top_power.toml || \
	  { echo "signoff/hcp_top_power.toml differs from the grid's bumps: copy $(TOP_BUILD)/hcp_top_power.toml"; exit 1; }

$(eval $(call content_stamp,top-place,$(TOP_SCRIPTS)/top_place.tcl $(TOP_SCRIPTS)/scan_stitch.tcl $(TOP_SCRIPTS)/scan_common.tcl))
$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_floorplan.odb $(STAMPS)/top-place.sha
	$(call top_stage,top_place,3_place)

# top tree, H-tree and tap delay, then timing repair with the tree built
.PHONY: top-cts top-grt top-route top-final
top-cts: $(TOP_BUILD)/4_cts.odb
top-grt: $(TOP_BUILD)/5_1_grt.odb
top-route: $(TOP_BUILD)/5_route.odb
top-final: $(TOP_BUILD)/6_final.gds

TOP_LANE_LATENCY = $(TOP_LANE_DIR)/hcp_lane_slow.latency $(TOP_LANE_DIR)/hcp_lane_fast.latency
$(eval $(call content_stamp,top-cts,$(TOP_SCRIPTS)/top_cts.tcl $(TOP_SCRIPTS)/clock_leaves.tcl $(TOP_SCRIPTS)/far_leaves.tcl $(TOP_SCRIPTS)/gate_balance.tcl $(TOP_SCRIPTS)/gate_skew.tcl $(TOP_SCRIPTS)/cts_repair.tcl $(TOP_SCRIPTS)/top_htree.tcl $(TOP_SCRIPTS)/htree_balance.tcl $(TOP_SCRIPTS)/sram_clocks.tcl $(TOP_SCRIPTS)/scan_restitch.tcl $(TOP_SCRIPTS)/scan_common.tcl $(TOP_ROOT)/flow/top/backend.mk $(TOP_LANE_LATENCY)))
$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_place.odb $(STAMPS)/top-cts.sha
	$(call top_stage,top_cts,4_cts)
	test -f $@

# global and detailed routing, filler cells
$(eval $(call content_stamp,top-route,$(TOP_SCRIPTS)/top_route_layers.tcl $(TOP_SCRIPTS)/lane_output_drivers.tcl))
$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/4_cts.odb $(STAMPS)/top-route.sha
	$(TOP_FLOW) do-5_1_grt

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/5_1_grt.odb
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# metal fill, final report with extraction, and GDS with the lanes' layout
# the ECO's detailed route stops at the flow's default pass count
TOP_ROUTE_ITERATIONS = 64
$(eval $(call content_stamp,top-eco,$(TOP_SCRIPTS)/route_eco.tcl $(TOP_SCRIPTS)/htree_balance.tcl $(TOP_SCRIPTS)/gate_skew.tcl $(TOP_SCRIPTS)/hold_retune.tcl))
$(TOP_BUILD)/6_1_eco.odb: $(TOP_BUILD)/5_route.odb $(TOP_LANE_GDS) $(STAMPS)/top-eco.sha
	$(TOP_FLOW) do-6_1_fill do-6_1_fill.sdc
	$(TOP_FLOW) DETAILED_ROUTE_END_ITERATION=$(TOP_ROUTE_ITERATIONS) RUN_SCRIPT=$(TOP_SCRIPTS)/route_eco.tcl RUN_LOG_NAME_STEM=6_eco run
	cp $(TOP_BUILD)/6_1_fill.odb $@

# threshold swaps on the last misses, which keep every wire; margins over the slack of a fresh
# session on the extracted wires, which equalled sign-off's in top-r10, and the SLVT share that the
# swaps may not pass
TOP_VT_SETTINGS = VT_SETUP_MARGIN=5 VT_HOLD_MARGIN=3 VT_SLVT_SHARE=0.30
$(eval $(call content_stamp,top-vt,$(TOP_SCRIPTS)/vt_eco.tcl $(TOP_ROOT)/flow/top.mk))
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_1_eco.odb $(STAMPS)/top-vt.sha
	cp $(TOP_BUILD)/6_1_eco.odb $(TOP_BUILD)/6_1_fill.odb
	$(TOP_FLOW) $(TOP_VT_SETTINGS) RUN_SCRIPT=$(TOP_SCRIPTS)/vt_eco.tcl RUN_LOG_NAME_STEM=6_vt run
	$(TOP_FLOW) do-6_final.sdc do-6_report
	$(TOP_FLOW) do-gds

# the lane's views come first
$(STAMPS)/top-link.sha $(STAMPS)/top-cts.sha: | lane-abstract

# timing views and abstract of the routed top, one corner per session
TOP_VIEWS = $(foreach corner,slow typical fast,$(TOP_BUILD)/hcp_top_$(corner).lib)
.PHONY: top-abstract
top-abstract: $(TOP_BUILD)/hcp_top.lef $(TOP_VIEWS)

$(eval $(call content_stamp,top-abstract,$(TOP_SCRIPTS)/block_abstract.tcl $(TOP_ROOT)/constraints/hcp_top_abstract.sdc $(TOP_ROOT)/constraints/hcp_top_crossings.sdc))
$(TOP_BUILD)/hcp_top.lef $(TOP_VIEWS) &: $(TOP_BUILD)/6_final.gds $(STAMPS)/top-abstract.sha
	for corner in slow typical fast; do \
	  $(TOP_FLOW) CORNERS=$$corner ABSTRACT_CORNER=$$corner ABSTRACT_SDC=$(TOP_ROOT)/constraints/hcp_top_abstract.sdc \
	    RUN_SCRIPT=$(TOP_SCRIPTS)/block_abstract.tcl RUN_LOG_NAME_STEM=6_abstract_$$corner run; \
	  test -s $(TOP_BUILD)/hcp_top_$$corner.lib || exit 1; \
	done
