# Layout settings of the top with 64-slot partitions

# Every age_top setting holds here too unless it is given again below under the name age_top_s64.NAME.

# Partition views from the 64-slot partition's routed database, where the derivative's sign-off
# configuration reads them
age_top_s64.CHANNEL_ODB = build/s64/pnr/age_channel/final.odb
age_top_s64.CHANNEL_SPEF = build/s64/pnr/age_channel/final_clock.spef
age_top_s64.ABSTRACT_DIR = build/s64/pnr/age_channel/abstract

# Floorplan
# The top's M5 straps end on the last rail under the notch, which here lies 0.065 um below the transport
# pins' M5 shapes, under the 0.072 um that a 0.12 um strap needs (33 spacing violations left by the
# router). 0.15 um moves the pins 0.05 um north, 0.115 um clear of the straps.
age_top_s64.NOTCH_PIN_GAP = 0.15

# Power grid
# The top's M7 straps over its own regions lie on the partition grid's M7 straps of ch2 and ch3, VSS on
# VSS and VDD on VDD, and midway between them at the partitions' clock pins. With release 1.0's offset
# they stood in the free M7 columns over ch2, so ch3's landing wires, which leave their repeaters in
# g23 on M7, had to jog at ch2's north edge (41 gcell edges over), and they covered the clock pins of
# ch0, ch2 and ch3, where the tree's last nets overflowed by 6 more.
age_top_s64.PDN_M7_OFFSET = 0.347
age_top_s64.CHANNEL_REPORT = build/signoff/age_channel_s64/report.json
# The 64-slot partition's power until its own sign-off run gives it: release 1.1's 67.74 mW scaled by
# the synthesized cells, 31,997 against 24,178
age_top_s64.CHANNEL_MW = 89.6

# Clock tree below the top tap, balanced to the 64-slot partition's mean register arrival below its
# clock pin at the slow corner (routed partition, extracted: 8,519 registers, 166.1 to 198.1 ps)
age_top_s64.CHANNEL_INSERTION = 180
