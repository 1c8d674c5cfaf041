# Slice power grid

source [file dirname [info script]]/setup.tcl
flow::open_stage 1_floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1, straps on M5 and M6. The M6 straps are the slice's
# supply pins, which the top reaches by via stacks from M7. The rail
# vias are one cut wide, since the cut arrays came within 30 nm corner to
# corner of the cells' own V1 cuts by the rails (V1.S.3); the M5 straps
# stand 2.7 um apart to keep the drop on the rails.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M5} -max_columns 1
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins are M4 bars across the macro, reached from M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $kit_sram_masters \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
flow::save_stage 2_pdn
