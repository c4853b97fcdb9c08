export DESIGN_NAME = cfar_top
export DESIGN_NICKNAME = cfar
export PLATFORM = sky130hd

BUILD_DIR = build/cfar
KIT_COPY_DIR = $(BUILD_DIR)/kit
SRAM = sky130_sram_1kbyte_1rw1r_32x256_8
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# sources and views
export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
export SDC_FILE = constraints/cfar_func.sdc

export ADDITIONAL_LEFS = $(KIT_COPY_DIR)/$(SRAM).lef
export ADDITIONAL_LIBS = $(KIT_COPY_DIR)/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# The SRAM has a typical view only, so it stands in both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_SCRIPT = flow/synth.tcl
# With the &nf mapping the peak qualifier's compares and 16 x 8 products become ripple chains of
# maj3, xor3 and or4 cells: doppler_rise[16] from the rise_doppler register through 19 cells missed
# by 0.81 ns at global placement, with 18 endpoints failing (trial r31a). With the delay mapping the
# unit has no endpoint under 2 ns of slack (r31b). Every other unit met the period after the clock
# tree's repair with the &nf mapping (r31b).
export CFAR_DELAY_MAPPED_MODULES ?= peak_qualifier
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 12195

# floorplan
export FLOORPLAN_TARGET_UTILIZATION = 46
export FLOORPLAN_ASPECT = 4:3
# outline fixed at RTL freeze, from that synthesis at 46% and 4:3
export CFAR_DIE_AREA = 0 0 2544.720 1909.440
export CFAR_CORE_AREA = 10.120 10.880 2534.600 1898.560
export PRE_FLOORPLAN_TCL = flow/floorplan.tcl
export FOOTPRINT_TCL = flow/pins.tcl
export POST_FLOORPLAN_TCL = flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = flow/macro_place.tcl
export MACRO_PLACE_HALO = 10 10
export CFAR_MACRO_HALO = $(MACRO_PLACE_HALO)
export PDN_TCL = flow/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# placement
# At 0.50 the cells formed one block in the middle of the core whose 40 um bins reached 64 to 73%
# after the tree and repair, and detailed routing stalled near 40,000 shorts on met1 to met3
# (runs r08, r09). A lower density and one free site beside each cell spread the logic into the
# empty channels and leave room for pin access.
export PLACE_DENSITY = 0.40
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
# Every resize of a flip-flop in the timing-driven passes estimates each net on its pins again.
# On the unbuffered scan enable (8,711 pins) that took 1 to 3 s a flip-flop, 1,180 of the 1,430 s
# of global placement (run r22). The enable gets its tree of inverter pairs before the placer.
export PRE_GLOBAL_PLACE_TCL = flow/scan_enable_tree.tcl
export POST_GLOBAL_PLACE_TCL = flow/global_place_post.tcl
export PRE_DETAIL_PLACE_TCL = flow/prepare_legalize.tcl

# clock tree
# The trunk and its taps are built before the tree builder, and the SDC is read again once the
# tree stands, since port budgets count from the mean clock arrival.
export PRE_CTS_TCL = flow/clock_trunk.tcl
export POST_CTS_TCL = flow/clock_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CFAR_SDC = $(SDC_FILE)

# routing
export PRE_GLOBAL_ROUTE_TCL = flow/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = flow/global_route_post.tcl
# The last few overflows lie in the routing cells that hold the SRAMs' edge pins, which the
# macro's obstruction leaves with no vertical capacity there in the global router's model.
# Detailed routing reaches those pins, so global routing goes on past them (run r08).
# An overflow left after the first route makes every incremental reroute of the repair that
# follows take in all nets through the overflow: on run r26's tree, 6 overflows left after 30
# iterations slowed that repair from 16 to 55 s per 1,000 nets (over 70 min). With 100
# iterations the same database cleared at iteration 42 and the repair ran at 11 s per 1,000
# (trial r27a). The router stops iterating once the overflow is zero.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose -allow_congestion

export PRE_DETAIL_ROUTE_TCL = flow/detail_route_pre.tcl

# Repair on extracted parasitics after detailed routing (flow/route_eco.tcl), with a route from the
# guides after it: estimates at global routing left slew, capacitance, antenna and port-skew misses
# that only extraction showed (run r15). The routing step's session drops the placement settings,
# so the padding goes under a name of its own.
export POST_DETAIL_ROUTE_TCL = flow/route_eco.tcl
export CFAR_DETAIL_PLACEMENT_PADDING = $(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
export CFAR_RCX_DIR ?= $(PDK_ROOT)/sky130A/libs.tech/openlane

# antennas are repaired with margin in the hook after global routing
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# metal fill, streamed to the fill layers by the kit copy of the layer map
export USE_FILL = 1

# timing repair
export HOLD_SLACK_MARGIN = 0.15
# Setup is repaired to 0.2 ns at every stage, so that the routed layout keeps release 1.0's
# +0.123 ns once extraction replaces the estimates. The repair after detailed routing reads the
# same margin under a name of its own.
export SETUP_SLACK_MARGIN = 0.2
export CFAR_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export SKIP_REPORT_METRICS = 1
