# Top power grid

source [file dirname [info script]]/setup.tcl
flow::open_stage 1_floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and straps on M5 and M6 where the top has cells, under an
# M8 and M9 mesh that carries the supply to every slice
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slices: via stacks through M7 from the mesh down to their M6 supply pins
define_pdn_grid -name slice -voltage_domains CORE -macro -cells bfd_slice -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid slice -layers {M6 M8} -cut_pitch {0.078 0.078}

pdngen
flow::save_stage 2_pdn
