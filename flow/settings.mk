# PLATFORM
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
# RVT first: it gives the flops and clock buffers, the other two are for late paths
export SC_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEF = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export MACRO_MASTER = fakeregfile_32x46

# The slow corner sets the clock, and the macro view comes last because the
# first library gives the units.
VT_LIST = RVT LVT SLVT
export LIB_FILES = $(foreach vt,$(VT_LIST), \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
export MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl

# SYNTHESIS
export DESIGN_NAME = prf
export VERILOG_FILELIST = rtl/files.f
# The planned entry count; the outline is sized from what it synthesizes to
export L1_ENTRIES = 48
# Weak cells are barred as in the kit, to ease congestion. Flops without a
# scan twin are barred so that every flop can later become an SDFH cell, and
# scan and latch cells come only from the scan swap.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL* SDF*
# Tie cells of the flops' threshold; the floorplan gives each load its own
export TIE_HI_CELL = TIEHIx1_ASAP7_75t_R H
export TIE_LO_CELL = TIELOx1_ASAP7_75t_R L

# FLOORPLAN
export CORE_UTILIZATION = 46
# Frozen outline: 280 rows, a core of 308.88 x 75.6 um in a die of
# 311.04 x 77.76 um, sized at 46.16% from the netlist at RTL freeze
export CORE_ROWS = 280
# Die width over die height; the long sides face the scheduler and execution
export DIE_ASPECT = 4
# Four rows and twenty sites of margin, enough for pin access from the edge
export CORE_MARGIN = 1.08
# Shares of the core length, west to east
export ZONE_CONTROL = 0.45
export ZONE_BANK = 0.48
export ZONE_BUS = 0.07
# One bank column per bit of an entry
export L1_BITS = 64
# Columns kept free between bit 31 and bit 32 for the writeback name and valid pins
export BANK_CENTER_COLUMNS = 2
# Room west of the first macro column for the branch and ROB input registers
export MACRO_WEST_SPACE = 8.1
# Routing channel east of each macro column, facing its pins
export MACRO_CHANNEL = 8.1
# Ten macros in five columns of two; a pair is 33.6 um tall and leaves rows
# tall enough for taps beside it
export MACROS_PER_COLUMN = 2
# Rows are cut this far from a macro, so cells keep off its pins and edges
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
# The rule is 30 um to a tap along both wells, which sign-off's early run
# checks on the placed design
export TAP_DISTANCE = 25
# Pins by neighbour: scheduler and rename north, execution south, branch
# unit and ROB west, control bus, test, clock and resets east
export PINS_NORTH = sch_* rn_*
export PINS_SOUTH = exe_*
export PINS_WEST = br_* rob_*
export PINS_EAST = axi_* scan_* test_mode clk ctl_phase rst_n ctl_rst_n
# Read names north over the bank, wakeups at the east end of the control zone
export PINS_NORTH_BANK = sch_rd_*
# Macros sorted west to east by these name patterns: checkpoints, then L2
export MACRO_ORDER = rename.* l2.*
# North and south pins on vertical M5, east and west pins on horizontal M4
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# POWER GRID
# The chip's bumps: 50 um apart along two rows, each 25 um off the strip's
# midline, with pads 16 um wide
export BUMP_PITCH = 50
export BUMP_ROW_OFFSET = 25
export BUMP_PAD_WIDTH = 16
# Drop estimate: typical corner as in sign-off, virus activity on every
# data net, and each macro at the power that the limits give it
export IR_LIB_FILES = $(subst _SS_,_TT_,$(LIB_FILES)) build/views/fakeregfile_32x46.lib
export IR_ACTIVITY = 0.5
export IR_MACRO_MW = 1.5
export IR_STAGE ?= placed

# SCAN
# The chains that the scan ports of the RTL provide for
export SCAN_CHAINS = 16

# PLACEMENT
# Repairs in layout take RVT and LVT cells only. SLVT comes from synthesis
# alone, which keeps it well under the cap of a quarter of the cells.
export LAYOUT_DONT_USE = $(DONT_USE_CELLS) *_ASAP7_75t_SL
# Port buffers of the flops' threshold, strong enough for a neighbour's
# wire of a few tens of um
export PORT_BUFFER_CELL = BUFx4_ASAP7_75t_R
# Shares of the bank's rows for the read-name registers and decoders (north)
# and for the operand registers and bypass (south)
export BANK_NORTH_SHARE = 0.10
export BANK_SOUTH_SHARE = 0.06
# Cells may gather to 68% in any bin. At 62% the copy engine, the largest
# unit, found no room beside the usage rows and was spread over the whole
# bank, which lengthened its wires and crowded more of the routes.
export PLACE_DENSITY = 0.68
# The placer's only random draw, fixed so that runs repeat
export PLACE_SEED = 1

# ROUTING
# Signals stay on M1 to M7; M8 and M9 belong to the chip's supply mesh
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Clock wires start above the layers that reach the cells' pins
export MIN_CLK_ROUTING_LAYER = M4

# RUN
# Threads for every tool run, also in CI
export NUM_CORES = 4
