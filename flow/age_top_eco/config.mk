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
