export DESIGN_NAME     = quad_agent
export DESIGN_NICKNAME = quad_agent
export PLATFORM        = asap7

export PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# SOURCES
export VERILOG_FILES = $(PROJECT_DIR)/rtl/agent_pkg.sv \
                       $(filter-out $(PROJECT_DIR)/rtl/agent_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE      = $(PROJECT_DIR)/flow/constraints/func.sdc
export FLOW_SDC      = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang

# MACROS
MACRO_MASTERS = fakeram_256x128 fakeram7_128x64 fakeram7_256x32 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# LIBRARIES AND CORNERS
# Flops and clock buffers come from the first Vt. SLVT is kept out of
# synthesis by flow/dont_use.mk and left to the repair steps.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export ABC_CLOCK_PERIOD_IN_PS = 943
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
# The outline was fixed at RTL freeze, from the netlist's cell and macro area
# at the starting utilization (doc/plan.rst, Floorplan). START_UTILIZATION is
# what the floorplan check holds the netlist to.
export DIE_AREA          = 0 0 288.198 146.880
export CORE_AREA         = 2.160 2.160 286.038 144.720
export START_UTILIZATION = 56
export FOOTPRINT_TCL       = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export BUS_PLAN            = $(PROJECT_DIR)/flow/bus_plan.csv
export MACRO_PLACE_HALO    = 2.0 2.0
export MACRO_ROWS_HALO_X   = 2.0
export MACRO_ROWS_HALO_Y   = 2.0
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/pre_detail_place.tcl
export SCAN_CHAINS = 8

# REPAIR
export HOLD_SLACK_MARGIN  = 20
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT    = 100

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# CLOCK TREE
# Timing is repaired by post_cts.tcl, once the port budgets have been set
# against the built tree.
export PRE_CTS_TCL  = $(FLOW_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Hold is first repaired here, and again after global routing. Scan shift
# paths run from QN to SI with no logic between, so with 20 ps about 25,000
# of them failed and the repair ran out of buffers. This value replaces the
# one under REPAIR, which placement does not read.
export HOLD_SLACK_MARGIN = 5

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_global_route.tcl

# A few overflowing gcells are left to the detailed router rather than
# spending half an hour of rounds on them.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
# Layer assignment weighs wire resistance, so that long nets go up to M6
# and M7. In grt-8 the worst path lost 300 ps against the tree's estimate,
# nearly all on data wires that crossed the macro array low down or around
# it; with this setting (grt-8r, same tree) setup at global route went from
# -303.0 to -221.4 ps, hold at FF from -106.2 to -61.7 ps, and the overflow
# from 11 to 1.
export ENABLE_RESISTANCE_AWARE = 1
# ASAP7 has no antenna diode (GRT-0246), and with the stock repair after
# global routing skipped, its antenna step left the stage without routes
# for the parasitics that follow (EST-0005, twice). It is left out here;
# the stage's default is 5 rounds, and an empty value skips the step.
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# In route-1 the repair after global routing ran for 71 minutes, inserted
# 104 hold buffers, and the legalizer then failed on one flop (DPL-0036).
# The stock repair is skipped; post_global_route.tcl repairs hold alone and
# routes its buffers incrementally.
export SKIP_INCREMENTAL_REPAIR = 1

# DETAILED ROUTE
# The antenna repair after detailed routing would insert diodes, which ASAP7
# does not have (GRT-0246 at global route); an empty value skips it, and the
# stage still writes its antenna report.
export MAX_REPAIR_ANTENNAS_ITER_DRT =
# The router stops after 15 rounds, so that a run that does not converge
# ends with its violations reported instead of running on for hours.
export DETAILED_ROUTE_END_ITERATION = 15

# FINAL
export PRE_FINAL_REPORT_TCL  = $(FLOW_SCRIPTS)/pre_final_report.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report.tcl
