# hcp: header-compressing transaction packer, ASAP7, 1.0 GHz
SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all ci lock bench-lane bench-top early-lane early-top model xcheck xcheck-negative check-floorplan clean

all: lane-place top-place

# content stamps: a stamp is rewritten only when the hash of its inputs changes,
# so stages rerun on content, not on file dates
STAMPS ?= build/stamps
define content_stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS)
	@cat $(2) | sha1sum > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef
.PHONY: FORCE
FORCE:

include flow/lane.mk
include flow/top.mk

lock:
	signoff lock

bench-lane:
	signoff run signoff/hcp_lane.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/ci-lane-bench

bench-top:
	signoff run signoff/hcp_top.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/ci-top-bench

early-lane: lane-place
	signoff run signoff/hcp_lane.toml --early build/lane/3_place.odb

early-top: top-synth
	signoff run signoff/hcp_top.toml --early build/top/1_synth.v

xcheck:
	bash scripts/xcheck.sh

xcheck-negative:
	bash scripts/xcheck.sh --expect-x --case tests/cases/xcheck_missing_reset.sv

# the same check on the final netlists of both levels, with the ASAP7 cell models
XCHECK_TOP_NETLIST ?= build/top/6_final.v
XCHECK_LANE_NETLIST ?= build/lane/6_final.v
XCHECK_FINAL = bash scripts/xcheck.sh --netlist $(XCHECK_TOP_NETLIST) --lane-netlist $(XCHECK_LANE_NETLIST)

.PHONY: xcheck-final xcheck-final-negative
xcheck-final:
	XCHECK_BUILD=build/xcheck-final $(XCHECK_FINAL)

# a buffer model without function leaves the control outputs floating
xcheck-final-negative:
	XCHECK_BUILD=build/xcheck-final-negative $(XCHECK_FINAL) --expect-x --case tests/cases/xcheck_final_empty_buffer.v

check-floorplan: lane-check-floorplan check-floorplan-test

# protocol models, outside CI
model:
	command -v rumur >/dev/null || apt-get install -y -qq rumur
	$(MAKE) -C model

ci: bench-lane bench-top lane-place check-floorplan early-lane early-top xcheck xcheck-negative

# floorplan, scan, SLVT and hold-buffer targets on the final databases of both levels
.PHONY: check-final check-final-negative
check-final: build/lane/6_final.gds build/top/6_final.gds
	$(CHECK_FLOORPLAN) --settings flow/lane/floorplan.toml build/lane/2_floorplan.odb build/lane/6_final.odb
	$(CHECK_FLOORPLAN) --settings flow/top/floorplan.toml build/top/2_floorplan.odb build/top/6_final.odb

# settings that allow no hold buffer at all must be refused
check-final-negative: build/lane/6_final.gds
	! $(CHECK_FLOORPLAN) --settings tests/cases/lane_final_no_hold_buffers.toml build/lane/2_floorplan.odb build/lane/6_final.odb \
		> build/lane/reports/check_final_negative.log 2>&1
	grep "^FAIL cells/hold_area" build/lane/reports/check_final_negative.log

# the full sign-off: both levels to GDS, then the command on each level, lane first, and the
# project's own scripts; every part runs, and the target fails if any of them failed. The command
# writes its figures to runs/signoff.csv.
.PHONY: signoff signoff-lane signoff-top
signoff-lane: lane-abstract
	signoff run signoff/hcp_lane.toml -j 8 --record

signoff-top: top-final
	signoff run signoff/hcp_top.toml -j 8 --record

signoff: lane-abstract top-final
	@failed=""; \
	for target in signoff-lane signoff-top check-final check-final-negative scan-shift scan-shift-negative \
	              xcheck-final xcheck-final-negative \
	              flat-timing flat-timing-negative clock-report clock-report-negative; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every part passed"

# hand-off views of both levels: GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode, with the
# top's south-edge pin order, the port budgets and the H-tree script; views remakes the abstracts
# first, handoff takes the builds as they are. Every part runs, and the target fails if any failed.
HANDOFF = build/handoff
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_PARTS = views-copy views-sdc views-read views-gds views-netlists views-pins views-pins-negative views-budgets
PYTHON_EXE ?= python3

.PHONY: views handoff $(HANDOFF_PARTS)
views: lane-abstract top-abstract
	@$(MAKE) --no-print-directory handoff

handoff:
	@failed=""; \
	for part in $(HANDOFF_PARTS); do \
	  $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "make handoff: failed:$$failed"; exit 1; fi; \
	echo "make handoff: every view written and read back"

# A missing view is listed and the rest are still copied. The folder starts empty, so that no view
# of an earlier run is read back in place of a missing one.
views-copy:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/htree $(HANDOFF_LOGS)
	@missing=""; \
	copy() { if [ -s "$$1" ]; then cp "$$1" "$$2"; else missing="$$missing $$1"; fi; }; \
	for pair in lane:$(LANE_BUILD) top:$(TOP_BUILD); do \
	  level=$${pair%%:*}; build=$${pair#*:}; \
	  for kind in gds v spef; do copy $$build/6_final.$$kind $(HANDOFF)/hcp_$$level.$$kind; done; \
	  for view in hcp_$$level.lef hcp_$${level}_slow.lib hcp_$${level}_typical.lib hcp_$${level}_fast.lib; do \
	    copy $$build/$$view $(HANDOFF)/$$view; \
	  done; \
	done; \
	for corner in slow typical fast; do copy $(LANE_BUILD)/hcp_lane_$$corner.latency $(HANDOFF)/hcp_lane_$$corner.latency; done; \
	for script in top_htree htree_balance top_cts clock_leaves top_route_layers; do copy flow/scripts/$$script.tcl $(HANDOFF)/htree/$$script.tcl; done; \
	if [ -n "$$missing" ]; then echo "views-copy: missing:$$missing"; exit 1; fi; \
	echo "views-copy: every view copied to $(HANDOFF)"

# constraints of each mode as the routed block resolves them, each read back on that block in a
# session of its own. The flow's run target writes its logs to the hand-off folder, not the build.
HANDOFF_RUN = CORNERS=slow LOG_DIR=$(abspath $(HANDOFF_LOGS)) REPORTS_DIR=$(abspath $(HANDOFF_LOGS)) OBJECTS_DIR=$(abspath $(HANDOFF_LOGS))
views-sdc:
	@failed=0; \
	for mode in func shift; do \
	  $(LANE_FLOW) $(HANDOFF_RUN) MODE_SDC=constraints/hcp_lane_$$mode.sdc VIEW_SDC=$(abspath $(HANDOFF))/hcp_lane_$$mode.sdc \
	    RUN_SCRIPT=flow/scripts/mode_sdc.tcl RUN_LOG_NAME_STEM=lane_sdc_$$mode run && \
	  $(LANE_FLOW) $(HANDOFF_RUN) VIEW_SDC=$(abspath $(HANDOFF))/hcp_lane_$$mode.sdc \
	    RUN_SCRIPT=scripts/sdc_read.tcl RUN_LOG_NAME_STEM=lane_sdc_read_$$mode run || failed=1; \
	  $(TOP_FLOW) $(HANDOFF_RUN) LANE_VIEW_DIR=$(abspath $(HANDOFF)) MODE_SDC=$(abspath constraints/hcp_top_$$mode.sdc) \
	    VIEW_SDC=$(abspath $(HANDOFF))/hcp_top_$$mode.sdc RUN_SCRIPT=$(abspath flow/scripts/mode_sdc.tcl) RUN_LOG_NAME_STEM=top_sdc_$$mode run && \
	  $(TOP_FLOW) $(HANDOFF_RUN) LANE_VIEW_DIR=$(abspath $(HANDOFF)) VIEW_SDC=$(abspath $(HANDOFF))/hcp_top_$$mode.sdc \
	    RUN_SCRIPT=$(abspath scripts/sdc_read.tcl) RUN_LOG_NAME_STEM=top_sdc_read_$$mode run || failed=1; \
	done; \
	exit $$failed

# abstract and Liberty of each level against its final database
views-read:
	@failed=0; \
	VIEW_DESIGN=hcp_lane VIEW_DIR=$(HANDOFF) VIEW_ODB=$(LANE_BUILD)/6_final.odb openroad -no_splash -exit scripts/views_read.tcl || failed=1; \
	VIEW_DESIGN=hcp_top VIEW_DIR=$(HANDOFF) VIEW_ODB=$(TOP_BUILD)/6_final.odb openroad -no_splash -exit scripts/views_read.tcl || failed=1; \
	exit $$failed

views-gds:
	@failed=0; \
	$(PYTHON_EXE) scripts/gds_check.py $(HANDOFF)/hcp_lane.gds --top hcp_lane || failed=1; \
	$(PYTHON_EXE) scripts/gds_check.py $(HANDOFF)/hcp_top.gds --top hcp_top --child hcp_lane=4 || failed=1; \
	exit $$failed

# both netlists linked flat with their parasitics and the top's functional SDC, by the flat-timing loader
views-netlists:
	scripts/flat_sta.sh scripts/flat_read.tcl -corner slow -top_netlist $(HANDOFF)/hcp_top.v -lane_netlist $(HANDOFF)/hcp_lane.v \
		-top_spef $(HANDOFF)/hcp_top.spef -lane_spef $(HANDOFF)/hcp_lane.spef -sdc $(HANDOFF)/hcp_top_func.sdc -reports $(HANDOFF_LOGS)

views-pins:
	openroad -python -no_splash -exit scripts/pin_order.py $(TOP_BUILD)/6_final.odb --out $(HANDOFF)/hcp_top_pins.txt

# two pins exchanged in the read order must fail at exactly those two positions
views-pins-negative:
	@mkdir -p $(HANDOFF_LOGS)
	openroad -python -no_splash -exit scripts/pin_order.py $(TOP_BUILD)/6_final.odb --out $(HANDOFF_LOGS)/pins_negative.txt \
		--swap tests/cases/pin_order_swap.txt > $(HANDOFF_LOGS)/pins_negative.log 2>&1; test $$? = 1
	test $$(grep -c "^FAIL pin_order: pin [0-9]* from the west" $(HANDOFF_LOGS)/pins_negative.log) = 2

views-budgets:
	BUDGET_LANE_ODB=$(LANE_BUILD)/6_final.odb BUDGET_TOP_ODB=$(TOP_BUILD)/6_final.odb BUDGET_TABLE=$(HANDOFF)/port_budgets.csv \
		BUDGET_SDC_DIR=$(HANDOFF) openroad -no_splash -exit scripts/port_budgets.tcl

clean:
	rm -rf build/lane build/top build/signoff build/stamps build/handoff

# scan shift through every chain of the final netlists. The top's run puts the lane's netlist in each
# lane instance, so the lane chains shift from the top's scan ports through its port and repair buffers.
SCAN_SHIFT = python3 scripts/scan_shift.py
SCAN_LANE_NETLIST ?= build/lane/6_final.v
SCAN_LANE_REPORT ?= build/lane/reports/scan_chains.rpt
SCAN_TOP_NETLIST ?= build/top/6_final.v
SCAN_TOP_REPORT ?= build/top/reports/scan_chains.rpt
# each lane instance with the top chain that enters its scan_in[0]
SCAN_LANES = u_lane0:24 u_lane1:40 u_lane2:56 u_lane3:72
SCAN_TOP = $(SCAN_SHIFT) --netlist $(SCAN_TOP_NETLIST) --top hcp_top --report $(SCAN_TOP_REPORT) \
	--lane-netlist $(SCAN_LANE_NETLIST) --lane-report $(SCAN_LANE_REPORT) $(addprefix --lane=,$(SCAN_LANES))

.PHONY: scan-shift scan-shift-lane scan-shift-top scan-shift-negative scan-netlists-placed
scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane:
	$(SCAN_SHIFT) --netlist $(SCAN_LANE_NETLIST) --top hcp_lane --report $(SCAN_LANE_REPORT) --build build/scan-sim/lane

scan-shift-top:
	$(SCAN_TOP) --build build/scan-sim/top

# a lane netlist with one flop bypassed must fail on that chain alone, and a top netlist with two of
# u_lane1's scan inputs exchanged on exactly those two chains
scan-shift-negative:
	@mkdir -p build/scan-sim
	$(SCAN_SHIFT) --netlist $(SCAN_LANE_NETLIST) --top hcp_lane --report $(SCAN_LANE_REPORT) --build build/scan-sim/negative \
		--break tests/cases/scan_shift_bypass.txt > build/scan-sim/negative.log 2>&1; test $$? = 1
	grep "^FAIL chain 5: length" build/scan-sim/negative.log
	test $$(grep -c "^FAIL" build/scan-sim/negative.log) = 1
	$(SCAN_TOP) --build build/scan-sim/negative-top --break tests/cases/scan_shift_lane_swap.txt \
		> build/scan-sim/negative_top.log 2>&1; test $$? = 1
	grep "^FAIL chain 43: length" build/scan-sim/negative_top.log
	grep "^FAIL chain 49: length" build/scan-sim/negative_top.log
	test $$(grep -c "^FAIL" build/scan-sim/negative_top.log) = 2

# netlists of the placed databases, for a run before the final ones exist:
# make scan-shift SCAN_LANE_NETLIST=build/scan-sim/lane_3_place.v SCAN_TOP_NETLIST=build/scan-sim/top_3_place.v
scan-netlists-placed:
	@mkdir -p build/scan-sim
	SCAN_ODB=build/lane/3_place.odb SCAN_NETLIST=build/scan-sim/lane_3_place.v openroad -no_splash -exit scripts/scan_netlist.tcl
	SCAN_ODB=build/top/3_place.odb SCAN_NETLIST=build/scan-sim/top_3_place.v openroad -no_splash -exit scripts/scan_netlist.tcl

# flat timing and clock report of both levels with extracted parasitics, one corner per session
FLAT_TOP_NETLIST ?= build/top/6_final.v
FLAT_LANE_NETLIST ?= build/lane/6_final.v
FLAT_TOP_SPEF ?= build/top/6_final.spef
FLAT_LANE_SPEF ?= build/lane/6_final.spef
FLAT_REPORTS ?= build/reports/flat
# FLAT_OPTIONS=-ideal_clocks times a netlist from before the clock tree
FLAT_OPTIONS ?=
FLAT_VIEWS = -top_netlist $(FLAT_TOP_NETLIST) -lane_netlist $(FLAT_LANE_NETLIST) \
	-top_spef $(FLAT_TOP_SPEF) -lane_spef $(FLAT_LANE_SPEF) $(FLAT_OPTIONS)

.PHONY: flat-timing clock-report flat-timing-negative clock-report-negative
flat-timing clock-report:
	@mkdir -p $(FLAT_REPORTS)
	@failed=0; for corner in slow fast; do \
		scripts/flat_sta.sh scripts/$(subst -,_,$@).tcl -corner $$corner $(FLAT_VIEWS) -reports $(FLAT_REPORTS) \
			2>&1 | tee $(FLAT_REPORTS)/$(subst -,_,$@)_$$corner.log; \
		[ $${PIPESTATUS[0]} = 0 ] || failed=1; \
	done; exit $$failed

# lane budgets that leave no time outside the lane, or ask a whole period of hold, must fail in every copy
flat-timing-negative:
	@mkdir -p $(FLAT_REPORTS)/negative
	! scripts/flat_sta.sh scripts/flat_timing.tcl -corner slow $(FLAT_VIEWS) -reports $(FLAT_REPORTS)/negative \
		-lane_sdc tests/cases/hcp_lane_no_outside_budget.sdc > $(FLAT_REPORTS)/negative/flat_timing.log 2>&1
	test $$(grep -c '^FAIL budget/u_lane[0-3]/\(inputs\|outputs\)_0ps:' $(FLAT_REPORTS)/negative/flat_timing.log) = 8
	test $$(grep -c '^FAIL budget/u_lane[0-3]/inputs_hold_1000ps:' $(FLAT_REPORTS)/negative/flat_timing.log) = 4

# zero insertion and skew limits must fail
clock-report-negative:
	@mkdir -p $(FLAT_REPORTS)/negative
	! scripts/flat_sta.sh scripts/clock_report.tcl -corner slow $(FLAT_VIEWS) -reports $(FLAT_REPORTS)/negative \
		-limits tests/cases/clock_report_zero_limits.txt > $(FLAT_REPORTS)/negative/clock_report.log 2>&1
	grep '^FAIL clock/insertion:' $(FLAT_REPORTS)/negative/clock_report.log
	grep '^FAIL clock/skew:' $(FLAT_REPORTS)/negative/clock_report.log
