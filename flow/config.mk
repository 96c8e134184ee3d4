export DESIGN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = im2c
export DESIGN_NICKNAME = im2c
export PLATFORM = asap7
export WORK_HOME = $(DESIGN_ROOT)/build/flow/orfs

# DESIGN SOURCES
RTL_PACKAGES = $(sort $(wildcard $(DESIGN_ROOT)/rtl/*_pkg.sv))
RTL_SOURCES ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard $(DESIGN_ROOT)/rtl/*.sv)))
FUNC_SDC ?= $(DESIGN_ROOT)/constraints/im2c_func.sdc
SDC_HELPER_DIR = /opt/signoff
export SDC_FILE = $(FUNC_SDC)
# The first synthesis at each accepted value came nearest 50,000 cells at two columns.
COLUMNS ?= 2

# LIBRARIES
# RVT is the primary threshold (flops, taps, ties, fill); LVT is free for logic, and SLVT is
# reached only by the repair's threshold swap on the worst paths.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
KIT = $(FLOW_HOME)/platforms/asap7
MACROS = fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(KIT)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(KIT)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Every step from the floorplan on times the slow and the fast corner, so that setup is repaired
# at SS and hold at FF. The macros have one typical view, which both corners read.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Cells that the flow never places: the platform's own list, flops without a scan twin
# (DFFHQx4, DFFLQ, DFFASRHQN), latches, and negative-edge scan flops.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDFL*

# Standard cells of every threshold that the layout may use, at SS
FLOW_CELL_LIBS = $(foreach vt,RVT LVT SLVT, \
  $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_*.lib.gz) \
  $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_*.lib.gz) \
  $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_*.lib.gz) \
  $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_*.lib.gz) \
  $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
EQUIV_LIBS = $(FLOW_CELL_LIBS)

# SYNTHESIS
# Synthesis also leaves out the scan flops, which the floorplan swaps in, and every SLVT cell.
SYNTH_VTS = RVT LVT
SYNTH_CELL_LIBS = $(foreach vt,$(SYNTH_VTS), \
  $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_*.lib.gz) \
  $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_*.lib.gz) \
  $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_*.lib.gz) \
  $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_*.lib.gz) \
  $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_MACRO_LIBS = $(ADDITIONAL_LIBS)
SYNTH_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SYNTH_DONT_USE = $(FLOW_DONT_USE) SDF* *_SL
SYNTH_TIEHI = TIEHIx1_ASAP7_75t_R H
SYNTH_TIELO = TIELOx1_ASAP7_75t_R L
SYNTH_EFFORT = high

# FLOORPLAN
# The outline follows from the synthesized area with the scan flops counted at their SDFH size.
export FLOORPLAN_UTILIZATION = 56
export FLOORPLAN_ASPECT = 1.27
export FLOORPLAN_MARGIN = 1.08
# Outline frozen at the release 1.1 freeze (release 1.0: 218.268 x 172.530 um), from the synthesized area with scan at 56% utilization
export FLOORPLAN_DIE_SIZE = 208.764 165.240
export PRE_FLOORPLAN_TCL = $(DESIGN_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_ROOT)/flow/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(DESIGN_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(DESIGN_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(DESIGN_ROOT)/flow/pdn.tcl
export LAYER_PARASITICS_FILE = $(DESIGN_ROOT)/flow/setrc.tcl
export SYNCHRONIZER_LIST = $(DESIGN_ROOT)/build/flow/synth/synchronizers.txt
export SKIP_REPAIR_TIE_FANOUT = 0

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_ROOT)/flow/scan_stitch.tcl
export POST_RESIZE_TCL = $(DESIGN_ROOT)/flow/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_ROOT)/flow/place_report.tcl
# Design repair keeps a fifth of the slew and capacitance limits in hand, because the extracted
# wires of the scan enable tree came out up to 17% slower than their estimates.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SCAN_CHAINS = 8
export PLACE_DENSITY = 0.64
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS = 0


# CLOCK TREE
# The trunk is built by hand before the tree builder runs below the gates and the taps. Timing
# repair waits for the post-tree hook, where the SDC is read again with the tree built.
export PRE_CTS_TCL = $(DESIGN_ROOT)/flow/clock_trunk.tcl
export POST_CTS_TCL = $(DESIGN_ROOT)/flow/clock_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC_FILE = $(FUNC_SDC)
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_L
export CLOCK_TAP_CELL = BUFx4_ASAP7_75t_L
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L
export CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_L
export CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# Repairs keep 20 ps of setup and 15 ps of hold in hand, because sign-off extracts the layout
# afresh and its slack can differ from the flow's by some tens of ps.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 15

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ECO
# The timing ECO runs on the routed database before the filler cells are placed. It mends hold
# to 20 ps on the extracted layout, so that sign-off reads at least 15 ps at FF.
export PRE_FILLCELL_TCL = $(DESIGN_ROOT)/flow/eco.tcl
export ECO_HOLD_SLACK_MARGIN = 20
