# core of 385 rows by 3,812 sites in the 1,850 x 1,480 um slot
set core_rows 385
set core_sites 3812

# channel widths
set channel 100.0
set table_channel_width 100.0

# place_macro moves a macro onto the track grid by up to 0.36 um, so the east
# bank pair stands two sites clear of the core edge
set table_east_margin 0.96
