# Slice settings

source [file dirname [info script]]/../lib.tcl
set_thread_count $::env(FLOW_THREADS)

set block_name bfd_slice
set constraints [list $flow::root/constraints/bfd_slice.sdc]

# SRAM views. The fakeram macros have one typical view, which serves
# every corner with the derate of the SDC.
set sram_lefs {}
set sram_libs {}
foreach {lef lib} [kit_sram_views] {
    lappend sram_lefs $lef
    lappend sram_libs $lib
}
set block_libs [dict create ss $sram_libs ff $sram_libs]

# Outline at a starting utilization of 52%, from make slice-outline on the
# netlist of release 1.6: 5,832 um2 of cells by their LEF sizes, scan flops
# add 739 um2 (10,143 flops), taps and end caps 91 um2 and the seven
# SRAMs 8,882 um2. At 1.52:1 the core is 212.922 x 140.4 um (3943 sites
# by 520 rows), and the die adds 1.08 um at the west and east edges and
# 2.16 um (eight rows, a whole number of M4 tracks) at the south and north
# edges: 215.082 x 144.72 um. A new netlist gets its outline the same way.
set die_width 215.082
set die_height 144.72
set core_margin {2.16 2.16 1.08 1.08}

# Macro columns along the south edge, west to east. Each column gives its
# name, whether its SRAMs are stacked from the south edge or placed side
# by side, and their masters, instance patterns and orientations. Pins
# face the channels: R0 has them on the west edge, MY on the east edge.
set macro_columns {
    A stack {
        {fakeram7_64x256 *template_mem0* MY}
        {fakeram7_64x256 *template_mem1* MY}
    }
    B side {
        {fakeram_256x128 *tunnel_mem* R0}
        {fakeram_256x128 *state_mem* MY}
    }
    C side {
        {fakeram_256x64 *hash_mem0* R0}
        {fakeram_256x64 *hash_mem1* MY}
    }
    D stack {
        {fakeram7_64x256 *wheel_mem* R0}
    }
}
set macro_halo 2.0

# Stacked SRAMs stand eight rows apart, since a pin wire at the edge of
# one breaks M4 spacing to the obstruction of the other when they abut.
# Eight rows are also a whole number of M4 tracks, which keeps the upper
# SRAM's pins on track.
set stack_gap 2.16

# Pins on the north edge, west to east, with rec_ centred on the edge
set pin_layer M5
set pin_pitch 0.192
set pin_groups_west {txs_data* txs_keep* txs_last txs_user txs_valid txs_ready}
set pin_groups_centre {rec_valid rec_op* rec_bucket0* rec_bucket1* rec_data* rec_meta*}
set pin_groups_east {crd_return clk rst_n tick evs_data* evs_valid evs_ready scan_en scan_in* scan_out*}

# Taps and routing
set tap_distance 25
set signal_layers M2-M6
set clock_layers M4-M6

# Placement and scan
set place_density 0.62
set scan_band 5.4
set scan_max_length 600

# Scan enable tree. A leaf drives 48 SE pins, about 50 fF with their
# wire, and a trunk buffer 12 leaves.
set enable_leaf_size 48
set enable_trunk_size 12

# Spare cells. Clusters stand on a grid over the standard-cell rows, its
# top row closer in the band of the pin registers, and down the centre of each
# macro channel, closer in channels A and B, whose units change most.
# Two more stand just south and north of the event FIFO, with the AND-OR
# gates that a change of its entries' next state takes. Its entries load
# on evs_ready, whose input budget leaves them few tens of ps, so these
# spares must lie within a few um of them. The kinds that a patch uses
# most alternate with others, so that used cells seldom stand side by
# side and their pins stay reachable. Grid points inside a macro,
# its halo or the strip in front of its pins are left out.
set spare_kinds {nand2 nor2 inv ao21 aoi21 aoi22 oai22 xor2 xnor2 buf2 buf4 hold flop}
set spare_dense_kinds {nand2 ao21 nor2 inv flop xor2 nand2 ao21 nor2 inv flop aoi21 aoi22 oai22 xnor2 buf2 buf4 hold}
set spare_fifo_kinds {ao21 nand2 ao21 nor2 ao21 inv flop ao21 nand2 ao21 nor2 inv aoi21 aoi22 oai22 xor2 xnor2 buf2 buf4 hold hold}
set spare_row_pitch {40.0 32.0}
set spare_pin_pitch 30.0
set spare_pin_band 4.0
set spare_channel_pitch {A 18.0 B 15.0 C 30.0}
set spare_dense_channels {A B}
set spare_pin_strip 4.0
set spare_fifo_offset 1.5
