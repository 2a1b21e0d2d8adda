# Layout settings of the top with 64-slot partitions

# Every age_top setting holds here too unless it is given again below under the name age_top_s64.NAME.

# Partition views from the 64-slot partition's routed database, where the derivative's sign-off
# configuration reads them
age_top_s64.CHANNEL_ODB = build/s64/pnr/age_channel/final.odb
age_top_s64.CHANNEL_SPEF = build/s64/pnr/age_channel/final_clock.spef
age_top_s64.ABSTRACT_DIR = build/s64/pnr/age_channel/abstract

# Floorplan
# The top's M5 straps end on the last VSS rail under the notch, which lies 0.067 um below the transport
# pins' M5 shapes at 0.15 um and 0.065 um at 0.2 um, under the 0.072 um that a 0.12 um strap needs
# (31 and 33 spacing violations left by the router). At 0.1 um the pins clear the straps by 0.117 um
# and the notch by 0.1 um.
age_top_s64.NOTCH_PIN_GAP = 0.1
# The pins then reach 0.34 um below the notch and cover the top rail of the last row, 0.21 um below it,
# where the grid leaves out the rail's vias to M5 for 28 um under ch1's transport pins: the flow's
# estimate read 13.9 mV (1.98 %) on VDD at a port buffer there. Rows whose top rail lies within
# 0.35 um of the notch are cut.
age_top_s64.NOTCH_ROW_CLEARANCE = 0.35

# Power grid
# The top's M7 straps over its own regions lie on the partition grid's centre pair of ch2 and ch3
# (VSS 0.544 um west of the partition's centre, VDD as far east), which leaves every clock pin at
# least 0.272 um clear, as inside a partition. With release 1.0's offset they stood in the free M7
# columns over ch2, so ch3's landing wires, which leave their repeaters in g23 on M7, had to jog at
# ch2's north edge (41 gcell edges over on the 127.062 um partition), and they covered the clock pins
# of ch0, ch2 and ch3, where the tree's last nets overflowed by 6 more. The offset follows the
# partition's width: (width / 2 - 0.544 - 0.54) modulo the 5.4 um pitch.
age_top_s64.PDN_M7_OFFSET = 4.208
# That offset leaves a VSS strap 0.516 um east of ch1's edge, where ch1's transport wires climb from
# M6 to M7, and the router left 5 shorts in that column. The top's straps keep 1.5 um off each
# partition's east edge.
age_top_s64.PDN_CHANNEL_HALO = 0 0 1.5 0

# Loads for the IR estimate
age_top_s64.CHANNEL_REPORT = build/signoff/age_channel_s64/report.json
# The 64-slot partition's power until its own sign-off run gives it: release 1.1's sign-off power
# scaled by the workload power of the 64-slot netlist (record of the derivative's synthesis)
age_top_s64.CHANNEL_MW = 69.53

# Placement
# The landing ports' write queues bring the top's own cells in the corner region to 6,774 um2 of
# its 12,137 um2 free of memories (55.8 %), above release 1.0's density of 0.45, at which global
# placement left cells outside the region and legalizing moved them up to 347 um.
age_top_s64.PLACE_DENSITY = 0.62

# Clock tree below the top tap, balanced to the 64-slot partition's mean register arrival below its
# clock pin at the slow corner (routed partition, extracted: 8,981 registers, 177.6 to 205.1 ps)
age_top_s64.CHANNEL_INSERTION = 191

# Timing ECO
# ch3's landing outputs cross ch2 to the corner, 123 um with no row for a repeater, and sign-off read
# u_ch3/lnd_tag[11] at 28.36 fF against the partition view's 23.04 fF at the typical corner only, which
# the ECO did not read. It now checks loads at all three corners and buffers such a net at its driver.
age_top_s64.ECO_TYPICAL_CORNER = 1

# The scan enable drives a scan flop of the reset synchronizer from its port, which sign-off's check of
# port buffers fails now that the shift constraints time scan_en as a switching input
age_top_s64.SCAN_ENABLE_BUFFER = 1

# The scan hop from ch1, at the east end of the south arm, to the lockup latch before ch2 runs about
# 430 um through five repeaters. It met the top's own check by borrowing at the latch, and flat timing
# read it 8.7 ps over ch1's output budget on scan_out (770 ps) at SS, because the budget lets ch1's
# output come 10 ps later than it does. The ECO times the lockup latches without borrowing and repairs
# setup to 35 ps, which left 20.0 ps of budget margin on the flow's extraction (20 ps left 5.5 ps).
age_top_s64.ECO_LOCKUP_NO_BORROW = 1
age_top_s64.ECO_SETUP_MARGIN = 35
