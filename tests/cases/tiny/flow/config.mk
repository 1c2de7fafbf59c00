# ORFS settings of the tiny_alu fixture block (ASAP7, three flavors)

export PLATFORM        = asap7
export DESIGN_NAME     = tiny_alu
export DESIGN_NICKNAME = tiny
export TINY_HOME      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export VERILOG_FILES = $(TINY_HOME)/rtl/tiny_alu.v
export SDC_FILE      = $(TINY_HOME)/sdc/tiny_func.sdc
export TINY_SDC      = $(SDC_FILE)

# libraries
# The first flavor gives the flops and the clock buffers. Repair then moves
# critical cells to SL and power recovery moves slack-rich ones to R, so
# the routed block holds all three flavors.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES)

# floorplan
# At 55% the detailed router needed six passes over the die, a stubborn one
# among them; at 40% it is clean after four, which halves the fixture's
# routing time.
export CORE_UTILIZATION = 40
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN     = 1
export PLACE_DENSITY   = 0.55

# clock tree and repair
# Port budgets follow the tree, so timing repair after CTS runs in the
# hook, once the SDC has been read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL    = $(TINY_HOME)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export RECOVER_POWER   = 50
export PRE_GLOBAL_ROUTE_TCL = $(TINY_HOME)/flow/pre_global_route.tcl

# reports
export SKIP_REPORT_METRICS = 1
