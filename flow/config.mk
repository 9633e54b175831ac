# porrima_svs on sky130hd, read by the ORFS Makefile through flow/Makefile

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = porrima_svs
export DESIGN_NICKNAME = porrima_svs
export PLATFORM        = sky130hd

# Sources
export VERILOG_FILES ?= $(sort $(wildcard $(REPO_DIR)/rtl/*.sv))
export FLOW_SDC      ?= $(REPO_DIR)/constraints/flow.sdc
export SDC_FILE       = $(FLOW_SDC)

# SRAM views, copied and edited at run time by flow/Makefile
SRAM_KIT     = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MASTERS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export SRAM_VIEW_DIR   = $(WORK_HOME)/sram_views
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEW_DIR)/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEW_DIR)/$(m)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS  = $(foreach m,$(SRAM_MASTERS),$(SRAM_KIT)/gds/$(m).gds)

# Corners
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
# Sign-off checks hold and clock slew at the typical corner too, so the flow
# repairs and checks at all three.
export CORNERS        = slow typ fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export TYP_LIB_FILES  = $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)
export RC_RULES_SLOW  = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export RC_RULES_TYP   = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
export RC_RULES_FAST  = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
export RCX_RULES      = $(RC_RULES_SLOW)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/layer_rc.tcl

# Every stage reads the SDC through this, so that a name matching nothing stops the run
export PLATFORM_TCL = $(FLOW_DIR)/scripts/strict_sdc.tcl

# Synthesis
export SYNTH_HDL_FRONTEND   = slang
export SYNTH_SCRIPT         = $(FLOW_DIR)/scripts/synth.tcl
export SYNTH_HIERARCHICAL   = 1
export SYNTH_ARGS           = -noabc
export ABC_AREA             = 1
export ADDER_MAP_FILE      :=
export ABC_CLOCK_PERIOD_IN_PS = 12500
export CLOCK_GATE_CELL      = sky130_fd_sc_hd__sdlclkp_4
export CLOCK_GATE_MIN_FLOPS = 8

# Floorplan: outline fixed at RTL freeze from the trial synthesis (plan, Floorplan)
export DIE_AREA              = 0 0 2744.12 1836.96
export CORE_AREA             = 10 10 2734.12 1826.96
export TARGET_UTILIZATION    = 48
export TARGET_ASPECT         = 1.5
export MACRO_CHANNEL_MIN     = 40
export MACRO_BUS_CHANNEL_MIN = 60
export WEST_REGION_WIDTH     = 770
export WEST_REGION_TOP       = 1100
export CLOCK_PIN_X           = 1300
export PRE_FLOORPLAN_TCL     = $(FLOW_DIR)/scripts/outline.tcl
export IO_CONSTRAINTS        = $(FLOW_DIR)/scripts/io_constraints.tcl
# Every pin where releases 1.1 and 1.2 put it, since the SoC floorplan holds
# them (pre_global_place.tcl)
export PINS_TCL              = $(FLOW_DIR)/frozen_pins.tcl
export MACRO_PLACEMENT_TCL   = $(FLOW_DIR)/scripts/macro_place.tcl
export POST_TAPCELL_TCL      = $(FLOW_DIR)/scripts/clock_mux_place.tcl
export PDN_TCL               = $(FLOW_DIR)/scripts/pdn.tcl
export POST_PDN_TCL          = $(FLOW_DIR)/scripts/post_pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER     = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER     = met4
export GRID_STRAP_LAYERS     = met4 met5

# Placement
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/scripts/place_repair.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scripts/place_checks.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/scripts/pre_global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/scripts/place_report.tcl
export SETUP_SLACK_MARGIN     = 0.0
# Every repair_design keeps 20% from the slew and capacitance limits. At ss,
# pass 4's sign-off read a net with diodes 20% over its slew limit and 23%
# over its capacitance limit, and a placement buffer's net 7% over, where the
# global route's estimate had shown none over.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20
export TNS_END_PERCENT        = 100

# Clock tree
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/pre_cts.tcl
export CLOCK_GATE_MAX_SINKS   = 12
export CLOCK_GATE_MAX_SPAN    = 70
export CTS_CLUSTER_SIZE       = 12
export CTS_CLUSTER_DIAMETER   = 40
export CLOCK_LEAF_SPAN        = 80
export CLOCK_BRANCH_CAP       = 0.08
# A third-level branch net longer than this (um, driver to load) gets a
# repeater halfway (post_cts.tcl)
export CLOCK_BRANCH_LENGTH    = 850
export CLOCK_MUX_CAP          = 0.05
export CLOCK_SKEW_TARGET      = 0.52
export CLOCK_SLEW_TARGET      = 0.125
export CLOCK_SLEW_LIMIT       = 0.150
export CTS_MACRO_CLUSTER_SIZE     = 20
export CTS_MACRO_CLUSTER_DIAMETER = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.05

# The stock reports time from every input, and test_mode selects the clock
# ahead of the SDC's reference pins, where report_checks -from never ends.
# Each stage hook writes its own timing report instead.
export SKIP_REPORT_METRICS = 1

# Global route
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/scripts/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/post_grt.tcl
export GRT_LAYER_ADJUST     ?= 0.2 0.2 0.2 0.2
export GLOBAL_ROUTE_ARGS    ?= -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
# Clock balance after global routing (clock_balance.tcl): leaves earlier than
# this before their tree's latest sink get a series clock buffer. The skew
# target is 0.6 ns on the routed SPEF. The global-route estimate read clk_fab's
# skew 0.08 ns below the SPEF in passes 7 and 8 and 0.2 ns below it in pass
# 20, so clk_fab aims lower. No series cell is shorter than 0.28 ns, so a leaf
# up to 0.33 ns early stays where it is.
export CLOCK_BALANCE_TARGET ?= core 0.40 fab 0.30

# Antenna repair runs in POST_GLOBAL_ROUTE_TCL with a ratio margin, so the
# stock pass without one is left out.
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# Detailed route and finish
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/post_drt.tcl
export USE_FILL              = 1
# The final report times nothing: one session with the flow SDC and every
# corner read ff hold 46 ps low against sign-off. The ECO stage's report, one
# session a mode, is the flow's last timing.

# ECO on the routed database (flow/Makefile, target eco)
export ECO_CORNERS          = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
export ECO_RC_RULES         = $(RC_RULES_SLOW) $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre $(RC_RULES_FAST)
export ECO_CELL_LIB_DIR     = $(CELL_LIB_DIR)
export ECO_SLEW_MARGIN      = 10
# The SDCs' set_max_transition, which eco.tcl lowers by the margin to find drivers to upsize
export ECO_MAX_TRANSITION   = 1.5
export ECO_CAP_MARGIN       = 10
export ECO_MACRO_BUFFER     = sky130_fd_sc_hd__buf_4
export ECO_HOLD_BUFFER      = sky130_fd_sc_hd__dlygate4sd3_1
export ECO_HOLD_ROUNDS      = 4
export ECO_HOLD_SETUP_GUARD = 1.5
export ECO_ANTENNA_ROUNDS   = 3
# Clock balance on the routed extraction (eco.tcl), in one mode. It acts only
# on leaves more than ECO_CLOCK_SKEW early, which leaves 0.1 ns of the 0.6 ns
# target for the nets it routes again. On pass 20's database it took clk_fab
# from 0.632 to 0.472 ns with 172 series cells, routed clean.
export ECO_CLOCK_MODE       = func_a
export ECO_CLOCK_SKEW       = 0.50
export ECO_CLOCK_TARGET     = 0.35
