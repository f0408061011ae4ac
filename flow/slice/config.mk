HAZEBROUCK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HAZEBROUCK_HOOKS := $(HAZEBROUCK_ROOT)/flow/scripts

export PLATFORM         = asap7
export DESIGN_NAME      = cdf_slice
export DESIGN_NICKNAME  = cdf_slice

# DESIGN
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(HAZEBROUCK_ROOT)/rtl/common/cdf_pkg.sv \
                        $(filter-out %/cdf_pkg.sv,$(sort $(wildcard $(HAZEBROUCK_ROOT)/rtl/common/*.sv))) \
                        $(sort $(wildcard $(HAZEBROUCK_ROOT)/rtl/slice/*.sv))
export SDC_FILE       = $(HAZEBROUCK_ROOT)/constraints/cdf_slice.sdc
export HAZEBROUCK_SDC = $(SDC_FILE)
export HAZEBROUCK_HOOKS

# MACROS AND LIBRARIES
# The clock-gate wrapper instantiates the RVT ICG, so the RVT sequential views come along.
# Every other RVT cell is kept out through DONT_USE_CELLS in flow.mk.
export ASAP7_USE_VT   = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
HAZEBROUCK_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LIBS = $(HAZEBROUCK_MACRO_LIBS) \
                         $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
export ADDITIONAL_GDS  = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
export GDS_ALLOW_EMPTY = fakeram.*

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(HAZEBROUCK_MACRO_LIBS) \
                         $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(HAZEBROUCK_MACRO_LIBS) \
                         $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
export LAYER_PARASITICS_FILE = $(HAZEBROUCK_HOOKS)/wire_rc.tcl

# SYNTHESIS
# The stock adder map and ABC's generic pass both cost timing at this period.
export ABC_CLOCK_PERIOD_IN_PS = 909
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN
# The outline is derived from the synthesized area in the PRE_FLOORPLAN hook,
# unless a core size is given.
export HAZEBROUCK_UTILIZATION = 53
export HAZEBROUCK_ASPECT      = 1.5
# The top is floorplanned on f1's views, so the slice keeps f1's outline from f1 on
export HAZEBROUCK_CORE_WIDTH  = 252.72
export HAZEBROUCK_CORE_HEIGHT = 168.48
export PRE_FLOORPLAN_TCL   = $(HAZEBROUCK_HOOKS)/slice_outline.tcl
export POST_FLOORPLAN_TCL  = $(HAZEBROUCK_HOOKS)/slice_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(HAZEBROUCK_HOOKS)/slice_macros.tcl
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 2.16
export PDN_TCL             = $(HAZEBROUCK_HOOKS)/slice_pdn.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.20
# The ports leave the south edge on M3 and M5 and their registers crowd the rows
# beside them; global placement may fill only half of a 10 um band there, which
# took the b9 slice's global-route overflow (about 5,650 gcells) to none (b10).
export HAZEBROUCK_PORT_ROW_DEPTH   = 10
export HAZEBROUCK_PORT_ROW_DENSITY = 50
export POST_GLOBAL_PLACE_TCL  = $(HAZEBROUCK_HOOKS)/post_global_place.tcl
export HAZEBROUCK_SCAN_CHAINS = clk 4
# Sign-off of the routed b8 slice found 368 pins over the 320 ps slew limit,
# so repair keeps a fifth of the limit in hand
export SLEW_MARGIN            = 20
export HOLD_SLACK_MARGIN      = 15
# On d1 the fetch windows met by about 10 ps with placement parasitics after
# the tree and missed by about 51 ps at global route, so the repair after the
# tree works to a margin
export SETUP_SLACK_MARGIN     = 30
export TNS_END_PERCENT        = 100

# CLOCK TREE
# The tree is built without timing repair, which runs in the POST_CTS hook
# once the SDC has been read again against the built tree.
# The d1 tree spent 36 to 70 ps in each of seven LVT buffer levels and an RVT
# gate, so its registers came 311 to 396 ps behind the clock pin at the slow
# corner against the top's budget of 345.8 ps. SLVT buffers and gates take
# about a fifth off each stage, for a few thousand cells of the SLVT share.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export HAZEBROUCK_CTS_SETUP_ITERATIONS = 600
export PRE_CTS_TCL            = $(HAZEBROUCK_HOOKS)/pre_cts.tcl
# An ICGx3 copy with 21 registers gave 77 ps of clock slew at the typical
# corner on d1 against 60, so a copy now drives at most 12
export HAZEBROUCK_GATE_SINKS  = 12
export HAZEBROUCK_GATE_SPAN   = 30
export HAZEBROUCK_GATE_MASTER = ICGx3_ASAP7_75t_SL
export HAZEBROUCK_REGS_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export HAZEBROUCK_SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_SL
export POST_CTS_TCL           = $(HAZEBROUCK_HOOKS)/post_cts.tcl
export HAZEBROUCK_SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export HAZEBROUCK_DETACH_MASTERS = fakeram_256x64 fakeram7_64x256

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(HAZEBROUCK_HOOKS)/global_route_layers.tcl
# Global route's own timing repair took most of that stage at this size and
# gained little over the repair after the tree, so it is skipped. The post-route
# hook repairs setup instead, capped, with a small margin. A margin of 25 ps
# (e2) routed 6.7 ps worse than 5 ps (e1), because the misses after detailed
# route sit on the wires of the packer's class nets, which sizing does not reach.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(HAZEBROUCK_HOOKS)/post_global_route.tcl
export HAZEBROUCK_GRT_SETUP_MARGIN = 5
export HAZEBROUCK_GRT_SETUP_ITERATIONS = 600
# f1n's scan enable pins on the confirm stage's gate copies read up to 343.6 ps
# after detailed route against the 320 ps limit, all behind one wire repeater
# with 42 loads that global route's repair left alone at a 20% margin
export HAZEBROUCK_GRT_SLEW_MARGIN = 35

# FINISH
# A clock gate left at the wrapper's RVT cell needs RVT fillers in its row
# next to the LVT and SLVT ones, or filler placement stops (DPL-0050)
HAZEBROUCK_FILL_TYPES = FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
export FILL_CELLS = $(foreach vt,L SL R,$(addsuffix _ASAP7_75t_$(vt),$(HAZEBROUCK_FILL_TYPES)))
export POST_FINAL_REPORT_TCL = $(HAZEBROUCK_HOOKS)/final_timing.tcl
