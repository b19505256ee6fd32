export DESIGN_NAME = hcp_lane
export DESIGN_NICKNAME = hcp_lane
export PLATFORM = asap7

LANE_RTL ?= rtl
export VERILOG_FILES = $(addprefix $(LANE_RTL)/, \
	hcp_lane.sv \
	hcp_lane_in.sv \
	hcp_ctx_lookup.sv \
	hcp_compress.sv \
	hcp_rec_fifo.sv \
	hcp_sram_128x64.sv \
	hcp_clock_gate.sv \
	hcp_sync.sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/hcp_lane.sdc

# context SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# typical view of the lane for the top's sign-off, which times every kit corner
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# floorplan
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.5
# outline fixed at RTL freeze: 2,507.6 um2 of scan cells and SRAMs at 52% in a 1:2 core of whole rows
export LANE_CORE_WIDTH = 98.28
export LANE_CORE_HEIGHT = 49.14
export MACRO_HALO_X = 1.5
export MACRO_HALO_Y = 1.08
export PIN_LAYER = M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# scan
export SCAN_CHAINS = clk:0-15
export SCAN_CHAIN_LIMIT = 400

# placement
export PLACE_DENSITY = 0.50

# settings of the stages after placement, apart so that changing them reruns no synthesis
include flow/lane/backend.mk
