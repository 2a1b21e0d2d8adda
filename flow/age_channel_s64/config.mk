# Layout settings of the 64-slot partition

# Every age_channel setting holds here too unless it is given again below under the name
# age_channel_s64.NAME.

# Floorplan
# Rows and sites of the frozen core, sized from the placed 64-slot netlist at 52 % routed; left
# empty, the outline follows the netlist
age_channel_s64.CORE_ROWS = 441
age_channel_s64.CORE_SITES = 2313
