# design
export DESIGN_NAME = lunella_rsp
export DESIGN_NICKNAME = lunella_rsp
export PLATFORM = asap7
export SDC_FILE = constraints/func.sdc
export FLOW_SCRIPTS = flow
export VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export VERILOG_INCLUDE_DIRS ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))')

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 941
export CLOCK_GATE_MIN_FLOPS = 4

# macros
MACRO_VIEWS = fakeram_256x128 fakeram_256x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_VIEWS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_VIEWS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# corners
# Placement, repair and the tree see the slow and the fast corner.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/io_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl

# clock tree
# r12 repaired hold to +15 ps at global route and read +2.8 ps at FF in sign-off, so 12.2 ps
# go between the global-route estimate and extraction. With +5 ps required at sign-off the
# margin is 20 ps.
export HOLD_SLACK_MARGIN = 20
export FLOW_SDC = $(SDC_FILE)
# Hold margins by path class (doc/plan.rst, Hold margin by path class): the +5 ps sign-off
# target plus the class's worst drop from the global-route estimate to extraction on
# release 1.2 (r14). HOLD_SLACK_MARGIN above stays for the placement stage's setup repair,
# as it built release 1.2's placement.
export HOLD_MARGIN_SI_LEAF = 9
export HOLD_MARGIN_SI_BRANCH = 10
export HOLD_MARGIN_SI_GATES = 21
export HOLD_MARGIN_D = 12
export HOLD_MARGIN_SRAM = 17
export HOLD_MARGIN_PORT = 27
# setup margin of the tree stage's and the global-route stage's repairs and the goal of
# the useful skew
export TREE_SETUP_MARGIN = 16

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_hold.tcl
# The technology LEF has no antenna rules and the library no diode, and the repair loop still
# walked every net for over 20 minutes without an answer.
export SKIP_ANTENNA_REPAIR = 1
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_rc.tcl
