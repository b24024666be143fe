# Silicate-MVBF on ORFS, ASAP7

# design
MVBF_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
export MVBF_ROOT

export DESIGN_NAME = mvbf
export DESIGN_NICKNAME = mvbf
export PLATFORM = asap7

export VERILOG_FILES ?= $(sort $(wildcard $(MVBF_ROOT)/rtl/*.sv))
export SDC_FILE = $(MVBF_ROOT)/flow/mvbf_flow.sdc
export MVBF_FLOW_SDC = $(MVBF_ROOT)/flow/mvbf_flow.sdc
export MVBF_FUNC_SDC = $(MVBF_ROOT)/flow/mvbf_func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# LVT comes first, so flops, clock gates and clock buffers are LVT. SLVT is
# for the repair of the angle unit and the lanes.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# floorplan
# The outline was frozen at RTL freeze, sized at 46% utilization for the
# frozen netlist, so it no longer follows the netlist. A margin of 2.16 um
# puts the south core edge on the M4 track grid and on the rows, so the
# SRAMs sit flush with it and their pins stay on track.
export DIE_AREA = 0 0 414.450 82.890
export CORE_AREA = 2.160 2.160 412.290 80.730
export MVBF_UTILIZATION = 46
export MVBF_ASPECT = 5
export PRE_FLOORPLAN_TCL = $(MVBF_ROOT)/flow/floorplan.tcl
export FOOTPRINT_TCL = $(MVBF_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(MVBF_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(MVBF_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.512
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(MVBF_ROOT)/flow/pdn.tcl
export SETUP_SLACK_MARGIN = 0
# Run 9's extracted wires put 24 scan inputs at 0.336 to 0.363 ns against the
# 0.32 ns limit at SS, which repair had met on estimated wires, so repair
# aims 20% under every slew limit.
export SLEW_MARGIN = 20

# placement
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(MVBF_ROOT)/flow/place_repair.tcl
export POST_GLOBAL_PLACE_TCL = $(MVBF_ROOT)/flow/scan_stitch.tcl
export POST_RESIZE_TCL = $(MVBF_ROOT)/flow/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(MVBF_ROOT)/flow/supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(MVBF_ROOT)/flow/supplies.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
# Global routing of the placed block showed no overflow at 17% of the
# tracks, while the routability loop spent 24 minutes on a RUDY target that
# it could not reach, so placement runs without it.
export GPL_ROUTABILITY_DRIVEN = 0

# clock tree
# An LVT tree of strong buffers, routed on M4 to M7. The builder takes the
# clock gates and the free registers as sinks of one tree (no macro tree of
# its own for the gates, and none of its delay buffers), in clusters of at
# most 16 within 30 um, so that no leaf reaches flops far apart. Large clock
# gates are split by location at the end of global placement, ahead of the
# scan stitching (flow/gate_split.tcl from flow/scan_stitch.tcl). The builder's
# buffers are BUFx16f, up to 100 um apart, because run 15's tree of BUFx8
# wire buffers every 35 to 46 um took about 40 ps a stage. The groups are
# balanced afterwards (flow/balance.tcl).
export PRE_CTS_TCL = $(MVBF_ROOT)/flow/pre_cts.tcl
export MIN_CLK_ROUTING_LAYER = M4
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
    -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
    -root_buf BUFx16f_ASAP7_75t_L -tree_buf BUFx16f_ASAP7_75t_L -distance_between_buffers 100 \
    -buf_list {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export MVBF_CTS_HOLD_MARGIN = 0
# The balancing routes the block globally, and the clock tree stage does not
# see the routing layers under their own names.
export MVBF_SIGNAL_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export MVBF_CLOCK_LAYERS = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export POST_CTS_TCL = $(MVBF_ROOT)/flow/post_cts.tcl
# routing
export PRE_GLOBAL_ROUTE_TCL = $(MVBF_ROOT)/flow/pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(MVBF_ROOT)/flow/post_grt.tcl
# Hold is repaired to 10 ps over at global routing, for the gap between its
# estimate and extraction. Run 9 ended 4.8 to 5.4 ps short with that margin,
# but its clock moved from one route to the next. At 20 ps, the repair of
# the wide-trunk tree found 6,248 endpoints to mend, since most register to
# register paths have 15 to 20 ps of hold slack, and it ran at about 70 an
# minute.
export HOLD_SLACK_MARGIN = 10
# A pass of the detailed router over the whole block takes about 45 minutes
# on 8 threads, so the router stops after 30 passes instead of 64 and the
# layout goes on to sign-off with whatever violations are left, where they
# are counted. For the same reason antenna repair re-routes at most twice.
export DETAILED_ROUTE_END_ITERATION = 30
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
