export DESIGN_NAME     = estevan_wce
export DESIGN_NICKNAME = estevan_wce
export PLATFORM        = asap7

# SOURCES
# The netlist comes from our own synthesis step, which the top Makefile runs.
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/estevan_wce.v
export SDC_FILE            = constraints/flow$(if $(GRADE),_$(GRADE)).sdc
export FLOW_SDC            = $(SDC_FILE)
export NUM_CORES           = 8

# LIBRARIES
# RVT comes first, so that it gives the flops and the clock buffers.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
export SRAM_LEF     = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export SRAM_LIB     = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS += $(SRAM_LEF)
export ADDITIONAL_LIBS += $(SRAM_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)
export GDS_ALLOW_EMPTY = fake.*

# DFFHQx4 has no scan twin, and the platform's list would replace ours.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# The HB delay cells are lifted from that list for hold repair alone. HB4xp67
# gives about 43 ps at FF for 0.10 um2, where BUFx2 gives 15 ps for 0.07 um2.
# Port buffers, repair and the clock tree keep the platform's choice.
export HOLD_CELLS = HB*xp67_ASAP7*

# FLOORPLAN
# The 24-entry synthesis (7,673 um2 of cells) and 4,448 um2 of SRAMs fill a
# core of 2,390 sites by 669 rows to 52.0%. The die keeps 2.16 um west and
# east of the core and 23 rows north and south of it (11 below, 12 above), so
# that its edges stay on the site and row grid and its west and east edges are
# 1.4 times its north and south edges (2,470 sites by 692 rows).
export CORE_AREA = 2.16 2.97 131.22 183.6
export DIE_AREA  = 0 0 133.38 186.84
export PRE_FLOORPLAN_TCL    = flow/keep.tcl
export FOOTPRINT_TCL        = flow/pins.tcl
export POST_FLOORPLAN_TCL   = flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = flow/macros.tcl
export POST_MACRO_PLACE_TCL = flow/fences.tcl
export PDN_TCL              = flow/pdn.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 2.16

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = flow/scan_stitch.tcl
export OR_SEED                = 1

# WIRE VALUES
export LAYER_PARASITICS_FILE = flow/parasitics.tcl

# CLOCK TREE AND REPAIR
export PRE_CTS_TCL            = flow/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/post_cts.tcl
# Setup repair after the tree and at global route keeps this much slack on the
# loop: the 30 ps that B0 keeps and 15 ps for its ECO, which took 15.5 ps of
# the 1 GHz A0's loop. Without it the 900 MHz A0 kept 23.5 ps.
export LOOP_MARGIN_PS         = 45
# The tree builder trades skew for slack unless bounded, and the port
# registers must stay within 30 ps of the mean arrival.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 40
# Hold is repaired after the tree on the placement estimate, which with clock
# wires on M5 reads within 5 ps of the extraction at 19 endpoints in 20, and
# again on the extracted wires after routing. Both aim at the routed margin
# below. Global routing's repair keeps no hold margin, because it runs with the
# delay cells barred.
export PLACED_HOLD_MARGIN     = 10

# ROUTING
# Sign-off read hold up to 3.3 ps below our extraction, so the routed repair
# keeps 10 ps to leave at least 6 ps for the top's flat reading.
export PRE_GLOBAL_ROUTE_TCL  = flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/global_route_end.tcl
export POST_DETAIL_ROUTE_TCL = flow/route_hold.tcl
export ROUTED_HOLD_MARGIN    = 10

# FINISH
export PRE_FINAL_REPORT_TCL = flow/layer_rc.tcl

# SPEED GRADE
# A grade's own settings follow, and replace those above where they differ.
ifneq ($(GRADE),)
include flow/grade_$(GRADE).mk
-include tools/grade_$(GRADE).mk
endif
