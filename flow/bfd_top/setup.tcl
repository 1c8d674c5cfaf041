# Top settings

source [file dirname [info script]]/../lib.tcl
set_thread_count $::env(FLOW_THREADS)

set block_name bfd_top
set constraints [list $flow::root/constraints/bfd_top.sdc]

# The slice abstract, with a view for each corner
set slice_views $::env(FLOW_SLICE_VIEWS)
set slice_lef $slice_views/bfd_slice.lef
set block_libs [dict create ss $slice_views/bfd_slice_ss.lib ff $slice_views/bfd_slice_ff.lib]

# Outline. Two rows of 146.88 um slices face a 45.09 um spine, so the die
# is 338.85 um high (1255 rows). Slice origins sit on a 0.432 um grid,
# common to the sites and the M5 tracks, which puts every slice pin on a
# top track: a 93.312 um west region, then columns 228.096 um apart
# (11.88 um channels), 993.816 um in all.
set die_width 993.816
set die_height 338.85
set west_region 93.312
set slice_pitch 228.096

# Slice columns, west to east. Column c holds slice 2c (south, R0) and
# slice 2c+1 (north, MX), both with their pins on the spine.
set slice_columns 4
set slice_halo 1.0

# Pins: packet pipeline, clock and reset on the west edge, events and
# tick on the north edge at the west end, scan on the east edge in the
# spine
set west_pin_layer M4
set north_pin_layer M5
set east_pin_layer M4
set pin_groups_west {rx_tdata* rx_tkeep* rx_tlast rx_tvalid rx_tready clk rst_n tx_tdata* tx_tkeep* tx_tlast tx_tvalid tx_tready}
set pin_groups_north {evt_data* evt_valid evt_ready tick}
set pin_groups_east {scan_en scan_in* scan_out*}

# Taps and routing
set tap_distance 25
set signal_layers M2-M7
set clock_layers M4-M7

# Placement and scan
set place_density 0.60
set scan_band 5.4
set scan_max_length 600
