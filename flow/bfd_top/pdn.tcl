# Top power grid

source [file dirname [info script]]/setup.tcl
flow::open_stage 1_floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and straps on M5 and M6 where the top has cells, under an
# M8 and M9 mesh that carries the supply to every slice. M6 and M8 both
# run east to west, so the mesh reaches M6 from the M9 straps by via
# stacks through M7 and M8 where they cross. The rail vias are one cut
# wide, as in the slice, to keep clear of the cells' own V1 cuts, and the
# upper stacks take the cut pitches that the deck's via spacing needs.
# No M8 runs over the slices, so M9 alone spreads the current there, and
# its straps are as wide and close as the deck allows (2.0 um, 1.0 apart).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M5} -max_columns 1
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.114 0.114} -dont_use_vias {.*widePWR.*} -max_columns 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slices: via stacks from the M9 straps down to their M6 supply pins
define_pdn_grid -name slice -voltage_domains CORE -macro -cells bfd_slice -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid slice -layers {M6 M9} -cut_pitch {0.114 0.114} -dont_use_vias {.*widePWR.*} -max_columns 4

pdngen
flow::save_stage 2_pdn
