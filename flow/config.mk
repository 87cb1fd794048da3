export DESIGN_NAME = porgy
export DESIGN_NICKNAME = porgy
export PLATFORM = asap7

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = rtl/porgy_pkg.sv $(filter-out rtl/porgy_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SDC_FILE = flow/constraints/porgy_flow.sdc

# MACROS
PORGY_MACROS = fakeram7_256x32 fakeram_256x128 fakeram7_128x64 fakeram7_64x256 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(PORGY_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(PORGY_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# Synthesis maps at the slow corner, the later stages repair at both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# LVT comes first, so flops and clock buffers are LVT. SLVT is left to the mapper and the
# repair steps, and the floorplan check counts its share against the 28% limit.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_SCRIPT = flow/scripts/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export CLOCK_GATE_MIN_FLOPS = 4

# FLOORPLAN
# The floorplan step's repair, without wires, took 5.5 minutes on the first netlist and left the worst slack
# where it was. ABC's buffers are removed instead, and placement buffers and repairs with real distances.
export REMOVE_ABC_BUFFERS = 1
export PORGY_UTILIZATION = 54
export PORGY_ASPECT = 2
export PORGY_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = flow/scripts/floorplan_size.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export IO_CONSTRAINTS = flow/scripts/pins.tcl
export MACRO_PLACEMENT_TCL = flow/scripts/macro_place.tcl
export MACRO_HALO = 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = flow/scripts/pdn.tcl

# PINS
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
export PLACE_DENSITY = 0.60
# Timing-driven placement spent over ten minutes in its first buffering pass on the first netlist
# (160,000 cells), so placement runs by wire length and routability, and timing is repaired after it.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/place_repair.tcl
export SCAN_CHAINS = 16
export TNS_END_PERCENT = 10

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
