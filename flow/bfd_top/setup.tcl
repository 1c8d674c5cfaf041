# Top settings

source [file dirname [info script]]/../lib.tcl
set_thread_count $::env(FLOW_THREADS)

set block_name bfd_top
set constraints [list $flow::root/constraints/bfd_top.sdc]

# The slice abstract, with a view for each corner
set slice_views $::env(FLOW_SLICE_VIEWS)
set slice_lef $slice_views/bfd_slice.lef
set block_libs [dict create ss $slice_views/bfd_slice_ss.lib ff $slice_views/bfd_slice_ff.lib]

# Outline. The floorplan derives the die from the slice abstract and the
# number of bfd_slice instances. The west region holds the receive and
# transmit pin registers and the parsers, and the spine between the two
# slice rows carries the east-west wires on M2, M4 and M6: about 1,360 at
# its busiest cut with three columns and 1,490 with four. Its rows, 150
# and 165, fill no more than 83% of the tracks that the router keeps
# usable (runs/spine.rst, runs/top8_outline.rst).
set west_region 93.312
set spine_heights {6 40.50 8 44.55}
set spine_height [dict get $spine_heights $::env(FLOW_SLICES)]
set channel_limit 12.0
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

# Grid. M8 straps over the slices keep the top's share of the drop
# within its 2% under both loads of the slices (runs/top_grid.rst): the
# current at each slice's M6 pins, and each slice on its centre line.
set slice_m8_width 2.0
set slice_m8_space 1.0
set slice_m8_via via8_9_2000_1600_14_18_114_114

# Via stacks from M9 to each slice's supply pins. Six slices take 6
# columns, because with the command queue and the remote notes their drop
# read 2.0011% on VDD with four, and the M7 pad of a wider stack breaks the
# deck's 640 nm width limit (M7.W.2; 16 columns gave 1,742 nm). Eight
# slices keep four, since 16 there moved the tree and cost 45.7 ps of setup.
set slice_stack_columns [dict get {6 6 8 4} $::env(FLOW_SLICES)]

# Clock. With four columns each slice clock pin waits behind two buffers
# (runs/top8_outline.rst).
set slice_clock_buffers [dict get {6 0 8 2} $::env(FLOW_SLICES)]
set slice_clock_buffer BUFx4_ASAP7_75t_R

# Taps and routing
set tap_distance 25
set signal_layers M2-M7
set clock_layers M4-M7

# Placement and scan. The event queue takes a band of 60 rows at the
# north end of the west region, which its cells fill to about a quarter.
set place_density 0.60

# The placer's own repair during global placement. Without it, detailed
# placement buffers the spine once, on the legal placement, which saves
# about 1,900 cells at eight slices and 1,000 at six. At six slices its
# slew buffers on the record bus then made the end columns' records 30 to
# 42 ps later than the slice's budget allows flat, and at eight slices
# the placer's repair made g_slice[1] and g_slice[7] return their credits
# 33 to 55 ps late (flat run F11).
set placer_repair [dict get {6 1 8 0} $::env(FLOW_SLICES)]
set queue_band 16.2
set scan_band 5.4
set scan_max_length 600

# Scan enable tree. A leaf drives 48 SE pins, about 50 fF with their
# wire, and a trunk buffer 12 leaves.
set enable_leaf_size 48
set enable_trunk_size 12

# Spare cells: a grid of clusters over the west region, with the parser,
# configuration, event queue and output stage, one cluster in each record
# bank fence and one at each transmit node of the spine
set spare_kinds {nand2 nor2 inv ao21 aoi21 aoi22 oai22 xor2 xnor2 buf2 buf4 hold flop}
set spare_dense_kinds {nand2 nand2 nor2 nor2 inv inv ao21 ao21 aoi21 aoi22 oai22 xor2 xnor2 buf2 buf4 hold flop flop}
set spare_west_pitch {32.0 48.0}
