# Layout settings of the 64-slot partition

# Every age_channel setting holds here too unless it is given again below under the name
# age_channel_s64.NAME.

# Floorplan
# Rows and sites of the frozen core, sized from the placed 64-slot netlist at 52 % routed; left
# empty, the outline follows the netlist
age_channel_s64.CORE_ROWS = 449
age_channel_s64.CORE_SITES = 2356

# Placement
# Least placed slack of the credit check, in ps: the 32-slot check's at release 1.0 (make
# age_channel_credit). Every other endpoint may be placed 5 % of the 941 ps period short.
age_channel_s64.CREDIT_SLACK_FLOOR = 101.1
age_channel_s64.PLACED_SLACK_FLOOR = -47

# Timing ECO
# The scan enable drives a scan flop of the reset synchronizer from its port, which sign-off's check of
# port buffers fails now that the shift constraints time scan_en as a switching input
age_channel_s64.SCAN_ENABLE_BUFFER = 1
