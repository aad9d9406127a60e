# core of 375 rows by 3,812 sites: 1,849.92 x 1,440.18 um of die, 2,664,221 um2
set core_rows 375
set core_sites 3812

# channel widths
set channel 100.0
set table_channel_width 100.0

# segment table: two 512x64 banks in one row along the south edge, pins north;
# place_macro moves a macro onto the track grid by up to 0.36 um, so the east
# bank stands two sites clear of the core edge
set table_master RM_IHPSG13_1P_512x64_c2_bm_bist
set table_banks 2
set table_arrangement row
set table_east_margin 0.96

# placement: bins as the compact's, pins placed again once the logic is placed
set place_density 0.65
set pins_after_placement 1

# clock tree: no output-pin revision, so no buf_8 below the unit gates
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4}

# the 512x64 bank reads its output 6.4 ns after its clock at the slow corner,
# so the bank gates go five stages up the tree, about 0.8 ns ahead of the
# bank read registers
set memory_hoist {RM_IHPSG13_2P_256x32_c2_bm_bist 8 RM_IHPSG13_1P_512x64_c2_bm_bist 5}

# spare groups: in the column gap rows that hold a group stand only in the
# channels, whose nearest row pair lies 152 um from a group aimed between the
# ROB pairs
set spare_row_band 160.0
