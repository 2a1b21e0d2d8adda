# Layout settings of release 1.1's top

# Every age_top setting holds here too unless it is given again below under the name age_top_eco.NAME.

# Views of the changed partition at sign-off's extraction, which make age_channel_eco_views writes and
# the top's sign-off reads, so that the top is laid out and signed off with one set
age_top_eco.ABSTRACT_DIR = build/pnr/age_channel_eco/abstract

# Loads for the IR estimate: the changed partition's own sign-off report
age_top_eco.CHANNEL_REPORT = build/signoff/age_channel_eco/report.json

# Timing ECO
# Loads are checked at the typical corner too, as sign-off does. Release 1.0 could leave it out because
# its routed top was known to have no net over a partition output's typical load limit; a fresh layout
# is not known to, and release 1.2's top had one (ch3's landing outputs across ch2).
age_top_eco.ECO_TYPICAL_CORNER = 1
# After the ECO's route, the buffer that drives a net still within ECO_SLEW_MOVE_SCAN ps of the slew
# limit, over a partition, moves to the near end of the net's longest run, its M7 column (the stage
# script gives the reason). The ECO's extraction read 283.6 ps where sign-off read 332.5 ps on one such
# net, so the scan reaches 70 ps below the limit.
age_top_eco.ECO_SLEW_MOVES = 1
age_top_eco.ECO_SLEW_MOVE_SCAN = 70

# Power grid
# The top's M7 straps lie on the partition grid's centre pair of ch2 and ch3 (VSS 0.544 um west of the
# partition's centre, VDD as far east), as at release 1.2: with release 1.0's offset they stood in the
# free M7 columns over ch2, where ch3's outputs to the corner cross, and the router took those nets
# round by the free columns near ch2's east edge, up to 300 um of wire for a 126 um span (5.1 kohm and
# 50 fF, 342 ps of slew at SS against the 320 ps limit). The offset follows the partition's width:
# (width / 2 - 0.544 - 0.54) modulo the 5.4 um pitch.
age_top_eco.PDN_M7_OFFSET = 2.534

