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

# Four columns of slices: M8 straps over the slices, one on each M6 supply
# pin of the same net and as long as the pin, so that a pad's current
# spreads east and west over the slices as well as along its M9 strap.
# Each strap covers its pin and grows away from the other net's pin
# beside it, to stay under the width at which the deck's wide spacing
# applies. The via stacks from M9 to the pins already land on these
# straps where the M9 straps cross them.
if {$slice_m8_straps} {
    set block [ord::get_db_block]
    set m8 [[ord::get_db_tech] findLayer M8]
    set m6 [[ord::get_db_tech] findLayer M6]
    set grow [expr {round($slice_m8_grow * [$block getDbUnitsPerMicron])}]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "bfd_slice"} continue
        set transform [$inst getTransform]
        set bands {}
        foreach net {VDD VSS} {
            foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne $m6} continue
                    set rect [$box getBox]
                    $transform apply $rect
                    lappend bands [list $net [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
        }
        foreach band $bands {
            lassign $band net x1 y1 x2 y2
            set above Inf
            set below Inf
            foreach other $bands {
                lassign $other other_net ox1 oy1 ox2 oy2
                if {$other_net eq $net} continue
                if {$oy1 >= $y2} {
                    set above [expr {min($above, $oy1 - $y2)}]
                }
                if {$oy2 <= $y1} {
                    set below [expr {min($below, $y1 - $oy2)}]
                }
            }
            if {$above < $below} {
                set y1 [expr {$y1 - $grow}]
            } else {
                set y2 [expr {$y2 + $grow}]
            }
            set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
            odb::dbSBox_create $wire $m8 $x1 $y1 $x2 $y2 STRIPE
            incr count
        }
    }
    puts "flow: $count M8 straps over the slices' supply pins"
}
flow::save_stage 2_pdn
