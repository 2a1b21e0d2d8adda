# Top level layout settings

# Partition views, written from the partition's database one corner a session, where the sign-off
# configuration reads them, so that the top is laid out and signed off with one LEF. They come from the
# routed partition and its extracted wires, so that the clock pin carries the partition's own tree.
age_top.CHANNEL_ODB = build/pnr/age_channel/final.odb
age_top.CHANNEL_SPEF = build/pnr/age_channel/final_clock.spef
age_top.CHANNEL_SDC = constraints/age_channel.sdc
age_top.ABSTRACT_DIR = build/pnr/age_channel

# Corners for the views
corner_libs = $(foreach flavour,$(FLAVOURS),\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(flavour)VT_$(1)_nldm_2[12]*.lib*)) \
  $(MACRO_CELLS:%=$(PLATFORM_DIR)/lib/NLDM/%.lib)
age_top.SLOW_LIBS = $(call corner_libs,SS)
age_top.TYPICAL_LIBS = $(call corner_libs,TT)
age_top.FAST_LIBS = $(call corner_libs,FF)

# Floorplan: strips and channels around the partitions, in um
# The south strip carries ch0's and ch1's landing and ring wires to the corner. At 12 um the placed top's
# first global route overflowed by 6,939 tracks, 5,602 of them in this strip; at 20 um by 2.
age_top.SOUTH_STRIP = 20
age_top.NORTH_STRIP = 8
age_top.NOTCH_STRIP = 8
age_top.GAP_CH01 = 18
age_top.EAST_STRIP = 18
age_top.GAP_CH23 = 6
age_top.TAPCELL_DISTANCE = 25
# Gap between the transport and clock pins on the notch's south edge and the notch, in um
age_top.NOTCH_PIN_GAP = 0.2
# Least distance from the top rail of a row under the notch to the notch, in um
age_top.NOTCH_ROW_CLEARANCE = 0.135

# Power grid: bumps of each rail on a staggered 40 um grid, 16 um pads
age_top.BUMP_PITCH = 40
age_top.BUMP_OFFSET = 10
age_top.BUMP_PAD = 16
# The landing and completion port buffers fill the bottom rows of the corner. With M5 at 5.4 um, M8 pairs
# every 20 um and no VSS bump row along the south edge, their rails dropped 2.3 % on VDD and 3.9 % on VSS.
age_top.PDN_M5_PITCH = 2.7
age_top.PDN_M6_PITCH = 5.4
age_top.PDN_M7_PITCH = 5.4
# Half a pitch off the partitions' clock pins, since the top's straps now stop at a partition's edge
# and one that ended beside ch0's pin, cut open there, shorted the pin's track.
age_top.PDN_M7_OFFSET = 3.7
age_top.PDN_CHANNEL_M7_PITCH = 2.7
# Space around each partition, left, bottom, right and top, in um, that the top's own straps keep off
age_top.PDN_CHANNEL_HALO = 0 0 0 0
# Partition M7 every 2.7 um, and M8 every 6 um, the densest that 2 um straps allow. With M7 at 5.4 and M8 at
# 8, sign-off read 2.5 % on VDD and 2.6 % on VSS at the far partitions' centres.
age_top.PDN_M8_PITCH = 6
age_top.PDN_M8_WIDTH = 2.0
age_top.PDN_MACRO_M5_PITCH = 2.16
# Loads for the IR estimate: the partition's own sign-off report, the memories' estimate in mW
age_top.CHANNEL_REPORT = build/signoff/age_channel/report.json
age_top.MEMORY_MW = 1.2

# Placement; signals route up to M7, and M8 and M9 carry only power
age_top.MIN_ROUTING_LAYER = M2
age_top.MAX_ROUTING_LAYER = M7
age_top.PLACE_DENSITY = 0.45
# Repeaters on the hops between partitions, which run 300 to 400 um through the strips
age_top.MAX_WIRE_LENGTH = 100
age_top.SETUP_MARGIN = 10
age_top.DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* SDFL*
age_top.LOCKUP_CELL = DLLx1_ASAP7_75t_R

# Clock H-tree: trunk layers and cells, longest detour that matches a faster arm, in um
age_top.HTREE_LAYERS = M6-M7
age_top.HTREE_BUFFER = BUFx12f_ASAP7_75t_L
age_top.HTREE_MAX_DETOUR = 100

# Clock tree below the top tap, balanced to the mean register arrival below a partition's clock pin
# at the slow corner (routed partition, extracted)
age_top.CTS_WIRE_LAYER = M5
age_top.CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
age_top.CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
age_top.CTS_MAX_SKEW = 40
age_top.CHANNEL_INSERTION = 176
age_top.TOP_BALANCE_BUFFER = BUFx4_ASAP7_75t_L
age_top.TOP_BALANCE_LIMIT = 12
# Tree levels between a memory's clock pin and the leaf net of its nearest register
age_top.MEMORY_CLOCK_LEVELS = 3
age_top.MEMORY_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
age_top.HOLD_MARGIN = 10
age_top.HOLD_BUFFER_PERCENT = 8

# Routing
age_top.ROUTE_CORES = 8
age_top.RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
# Opening of a top M7 strap over a partition's clock pin: past the pin, and past the partition's edge, in um
age_top.CLOCK_PIN_CLEARANCE = 0.6
age_top.CLOCK_STRAP_OVERHANG = 2.0
# M5 keep-out on each side of a mirrored memory's pin edge, in um
age_top.MEMORY_PIN_KEEPOUT = 0.06

# Timing ECO on the routed top
age_top.ECO_SETUP_MARGIN = 0
# A little over zero, for the gap between this stage's extraction and sign-off's, without padding again
# the ends that meet hold by more
age_top.ECO_HOLD_MARGIN = 2
age_top.ECO_BUFFER = BUFx8_ASAP7_75t_R
# Slew limit of the kit's cells, and the scan below it, in ps, for the gap between this stage's wires and
# sign-off's: at 10 ps sign-off read 328.2 ps at an AOI21 input where this stage read 310.0 ps
age_top.SLEW_LIMIT = 320
age_top.ECO_SLEW_SCAN = 30
# Check loads at the typical corner too, as sign-off does, where a partition output's load limit is
# lowest; release 1.0's top has no such net and is checked at the slow and fast corners
age_top.ECO_TYPICAL_CORNER = 0

# Finish
age_top.FILL_CELLS = $(foreach flavour,$(FLAVOURS),FILLER_ASAP7_75t_$(flavour) FILLERxp5_ASAP7_75t_$(flavour))
age_top.GDS_FILES = $(foreach flavour,$(FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
# The kit's memories come without layout
age_top.GDS_ALLOW_EMPTY = fake.*
# Tap balance on extracted wires: rounds, aimed spread in ps, first guess of ps per um of detour
age_top.TAP_ROUNDS = 3
# Half the limit: from 8.5 ps the rounds once aimed at 5 ps and ended at 29 ps
age_top.TAP_SPREAD_AIM = 10
age_top.TAP_SLOPE = 0.4
# Share of the estimated detour taken in each round, since routing the moved nets again shifts the others
age_top.TAP_DAMPING = 0.7

# Channel check: plain width limit and open width in um, port buffer channels
age_top.CHANNEL_WIDTH_LIMIT = 12
age_top.CHANNEL_OPEN_WIDTH = 60
age_top.CHANNEL_BUFFER_PAIRS = u_ch0:u_ch1
