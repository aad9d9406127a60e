# core of 385 rows by 3,812 sites in the 1,850 x 1,480 um slot
set core_rows 385
set core_sites 3812

# channel widths
set channel 100.0
set table_channel_width 100.0

# place_macro moves a macro onto the track grid by up to 0.36 um, so the east
# bank pair stands two sites clear of the core edge
set table_east_margin 0.96

# placement: the output side needs about 304,000 um2 and the east strip has
# 346,000 um2 of rows, so bins may fill to 65%; pins are placed again once the
# logic is placed, since the floorplan's pin placer sees no cells
set place_density 0.65
set pins_after_placement 1

# clock tree: with no output-pin revision the buf_8 stages below the unit
# gates are not needed
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4}

# the table read meets 137.5 MHz without a memory clock lead
set memory_lead {}

# spare groups: west of the ROB rows stand only at the channels' heights, so a
# group aimed there may take rows up to 100 um above or below its aim
set spare_row_band 100.0

# electrical repair before the tree: routed loads came out up to 18% above the
# estimate (a buffer at 302.4 fF against 300, then a ROB memory's read pin at
# 64.07 fF against 64 with 15% kept), so the repair keeps 25% in hand
set repair_cap_margin 25
