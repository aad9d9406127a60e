# core of 375 rows by 3,812 sites: 1,849.92 x 1,440.18 um of die, 2,664,221 um2
set core_rows 375
set core_sites 3812

# channel widths; the column gap, the most crowded place of the compact and
# of trial G1, is 60 um, since with 40 and 45 um global routing overflowed
# there after repair (G4, G6), and 44 to 50 um left the power grid's
# TopMetal1 pieces beside it closer than their spacing (G5)
set channel 100.0
set table_channel_width 100.0
set column_gap 60.0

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

# the 512x64 bank reads its output 6.4 ns after its clock at the slow corner:
# its gate takes the tree net that clocks the bank about 0.8 ns ahead of the
# bank's read registers, in place of a count of stages
set memory_hoist {RM_IHPSG13_2P_256x32_c2_bm_bist 8 RM_IHPSG13_1P_512x64_c2_bm_bist 0}
set memory_lead {RM_IHPSG13_1P_512x64_c2_bm_bist 0.8}

# spare groups: west of the ROB rows stand only at the channels' heights, so
# a group aimed there may take rows up to 100 um above or below its aim
set spare_row_band 100.0

# the core's reset synchronizer sits on a near leaf of the tree, 0.53 ns ahead
# of the mean of the clock's port registers against a 0.5 ns bound, so its
# flops take their clock through one more buffer on the routed layout
set late_clock_registers {u_core_reset_sync.*}

# scan links: those from the ROB's input and read registers stay plain, since
# with their AND gates global routing overflowed between the ROB columns after
# repair (53 edges)
set scan_quiet_sources {u_xbar.chunk_data* u_aligner*.assembly* u_aligner*.word_data* u_outsel.out_data*}
