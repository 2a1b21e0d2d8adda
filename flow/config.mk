# Flow settings

# Kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLAVOURS = R L SL
MACRO_CELLS = fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x28 fakeram_256x64
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach flavour,$(FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
export ADDITIONAL_LEFS = $(MACRO_CELLS:%=$(PLATFORM_DIR)/lef/%.lef)
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export PLACE_SITE = asap7sc7p5t
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R

# Slow corner, SS 0.63 V 100 C, with the memories' only view
SLOW_LIB_FILES = $(foreach flavour,$(FLAVOURS),\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(flavour)VT_SS_nldm_2*.lib*))
export LIB_FILES = $(SLOW_LIB_FILES) $(MACRO_CELLS:%=$(PLATFORM_DIR)/lib/NLDM/%.lib)

# Run, with the thread count pinned so that a stage repeats exactly
export NUM_CORES = 4

# Pictures stay in the build until make record-pictures copies them into runs/ for a record. The
# picture tool's time stamps are left out, so that one layout always gives the same bytes.
PICTURE_DIR = build/pictures
PICTURE_OPTIONS = -define png:exclude-chunks=date,time

# Scan, both levels
export SCAN_FLOPS = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3
export SCAN_CHAINS = 8
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export CLOCK_GATE_CELLS = ICG*

# ---------------------------------------------------------------------------------------------
# age_channel
# ---------------------------------------------------------------------------------------------

# Floorplan
# The outline is sized so that cells, taps and macros fill CORE_UTILIZATION percent of the core
# once placement has grown the scan netlist by PLACE_GROWTH percent and the clock tree, hold and
# later repairs have grown the placed cells by CELL_GROWTH percent.
age_channel.CORE_UTILIZATION = 52
age_channel.PLACE_GROWTH = 5
age_channel.CELL_GROWTH = 7
age_channel.CORE_ASPECT_RATIO = 0.952
# The routed partition's cells, taps and macros must fill the core to within a point of the target
age_channel.UTILIZATION_TOLERANCE = 1
# Rows and sites of the frozen core, sized from the 32-slot netlist at 52 %; left empty, the
# outline follows the netlist
age_channel.CORE_ROWS = 399
age_channel.CORE_SITES = 2094
age_channel.CORE_MARGIN = 1.08
age_channel.MACRO_HALO_PIN = 2.0
age_channel.MACRO_HALO = 1.0
age_channel.MACRO_CHANNEL = 12.0
age_channel.TAPCELL_DISTANCE = 25
age_channel.TRANSPORT_PIN_SPAN = 55
age_channel.SOUTH_PIN_SPAN = 42
age_channel.STAGING_MACROS = *g_macro?0?* *g_macro?1?* *g_macro?2?* *g_macro?3?*
age_channel.BITMAP_MACROS = *u_landed* *u_forwarded* *u_arrival*
age_channel.QUEUE_MACROS = *u_landing_queue* *u_forward_queue*
age_channel.MIN_ROUTING_LAYER = M2
age_channel.MAX_ROUTING_LAYER = M6

# Power grid
# The M5 straps stand 2.7 um apart, because each two-port memory draws about 5.85 mW by its Liberty
# view through its M4 supply pins; at 5.4 um the static drop was 1.57 % against the partition's 0.8 %.
age_channel.PDN_M5_PITCH = 2.7
age_channel.PDN_M6_PITCH = 5.4
age_channel.PDN_OFFSET = 1.0

# Placement
age_channel.PLACE_DENSITY = 0.62

# Clock tree
# Fast corner, FF 0.77 V 0 C, for hold repair; the memories keep their one view
age_channel.FAST_LIB_FILES = $(foreach flavour,$(FLAVOURS),\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(flavour)VT_FF_nldm_2[12]*.lib*)) \
  $(MACRO_CELLS:%=$(PLATFORM_DIR)/lib/NLDM/%.lib)
age_channel.DONT_USE = *x1p*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* SDFL*
age_channel.PORT_BUFFER = BUFx2_ASAP7_75t_R
age_channel.CTS_WIRE_LAYER = M5
age_channel.CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
age_channel.CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
age_channel.CTS_MAX_SKEW = 40
# Tree levels between a memory's clock pin and the leaf net of its nearest register
age_channel.MEMORY_CLOCK_LEVELS = 3
age_channel.MEMORY_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
age_channel.SETUP_MARGIN = 15
age_channel.HOLD_MARGIN = 10
age_channel.HOLD_BUFFER_PERCENT = 10

# Routing
age_channel.ROUTE_CORES = 8
# Worst setup miss on the global routes, in ps, that detailed routing still starts from
age_channel.ROUTE_SETUP_GATE = 20
age_channel.RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# Timing ECO on the routed partition
age_channel.ECO_SETUP_MARGIN = 15
age_channel.ECO_HOLD_MARGIN = 10
age_channel.ECO_SLEW_MARGIN = 10
age_channel.ECO_CAP_MARGIN = 10

# Finish
age_channel.FILL_CELLS = $(foreach flavour,$(FLAVOURS),FILLER_ASAP7_75t_$(flavour) FILLERxp5_ASAP7_75t_$(flavour))
age_channel.GDS_FILES = $(foreach flavour,$(FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
# The kit's memories come without layout
age_channel.GDS_ALLOW_EMPTY = fake.*
age_channel.HOLD_BUFFER_NAMES = hold*

# ---------------------------------------------------------------------------------------------
# age_top
# ---------------------------------------------------------------------------------------------

# The top's settings stand in flow/age_top/config.mk, under names that begin with age_top.
