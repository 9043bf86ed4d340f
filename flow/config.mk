# IF detector flow settings

# The top Makefile sets PROJECT_ROOT, BUILD, KIT_DIR and VERILOG_FILES.

# Design
export DESIGN_NAME = if_detector
export PLATFORM = sky130hd
export WORK_HOME = $(BUILD)
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
export FLOW_TCL = $(PROJECT_ROOT)/flow/tcl

# Macros, from run-time copies of the kit's views
SRAM_1K = sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_2K = sky130_sram_2kbyte_1rw1r_32x512_8
export ADDITIONAL_LEFS = $(KIT_DIR)/$(SRAM_1K).lef $(KIT_DIR)/$(SRAM_2K).lef
export ADDITIONAL_LIBS = $(KIT_DIR)/$(SRAM_1K)_TT_1p8V_25C.lib $(KIT_DIR)/$(SRAM_2K)_TT_1p8V_25C.lib

# Corners
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Synthesis

# Map against the slow corner, where timing is signed off. The override keeps the platform from resetting it.
override export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 12500
export SYNTH_HDL_FRONTEND ?= slang

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_TCL)/die.tcl
export FOOTPRINT_TCL = $(FLOW_TCL)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_TCL)/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_TCL)/floorplan.tcl
export TAPCELL_TCL = $(FLOW_TCL)/tapcell.tcl
export PDN_TCL = $(FLOW_TCL)/pdn.tcl
export POST_PDN_TCL = $(FLOW_TCL)/supply_pins.tcl
export CORE_UTILIZATION_TARGET = 0.45
export DIE_ASPECT = 1.4
export MACRO_PLACE_HALO = 10 10
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# Placement
# Spread the logic over the whole middle band. At 0.60 the units packed into clusters and left the
# band's east third empty. (The overflow of those runs came from the scan order, not the density.)
export PLACE_DENSITY = 0.34
export GPL_TIMING_DRIVEN = 1
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
export PRE_DETAIL_PLACE_TCL = $(FLOW_TCL)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_TCL)/global_placed.tcl
export POST_RESIZE_TCL = $(FLOW_TCL)/resized.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_TCL)/placed.tcl

# Repair slew to 70% of the limit. The antenna diodes added after the last repair load long nets, and
# in r08 they took 675 diode pins and 213 cell pins to 0.78 to 1.03 ns at ss, over the 0.75 ns limit.
# repair_design crashed with a margin of 50 on r09's placement (signal 11), and ran with 30.
export SLEW_MARGIN = 30

# The placer's congestion-driven inflation took most of the placement time in the trial runs, so the
# spread comes from the density alone.
export GPL_ROUTABILITY_DRIVEN = 0

# Clock tree
export PRE_CTS_TCL = $(FLOW_TCL)/cts_setup.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_TCL)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 0.15

# Repair to the +0.3 ns that the kit update needs at ss, not to zero
export SETUP_SLACK_MARGIN = 0.3
export SKIP_REPORT_METRICS = 1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_TCL)/global_route_setup.tcl

# Give the router more rounds to clear overflow. In r10 it fell from 1,956 to 80 gcells over the stock 30
# rounds, at the mouths of the channels between SRAMs, and stopped there. A few gcells one track over
# are left to the detailed router, which has the layers' reserve; the routing log gives their count.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -allow_congestion -verbose
export POST_GLOBAL_ROUTE_TCL = $(FLOW_TCL)/antennas.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Finishing
export USE_FILL = 1

# Merge the SRAMs' layouts from the kit, where they lie
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_1K).gds \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_2K).gds
