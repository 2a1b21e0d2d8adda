# Layout settings of the top with 64-slot partitions

# Every age_top setting holds here too unless it is given again below under the name age_top_s64.NAME.

# Partition views from the 64-slot partition's routed database, where the derivative's sign-off
# configuration reads them
age_top_s64.CHANNEL_ODB = build/s64/pnr/age_channel/final.odb
age_top_s64.CHANNEL_SPEF = build/s64/pnr/age_channel/final_clock.spef
age_top_s64.ABSTRACT_DIR = build/s64/pnr/age_channel/abstract

# Power grid
age_top_s64.CHANNEL_REPORT = build/signoff/age_channel_s64/report.json
# The 64-slot partition's power until its own sign-off run gives it: release 1.1's 67.74 mW scaled by
# the synthesized cells, 31,997 against 24,178
age_top_s64.CHANNEL_MW = 89.6

# Clock tree below the top tap, balanced to the 64-slot partition's mean register arrival below its
# clock pin at the slow corner (routed partition, extracted: 8,519 registers, 166.1 to 198.1 ps)
age_top_s64.CHANNEL_INSERTION = 180
