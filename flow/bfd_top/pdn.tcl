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
# The M9 straps are as wide and close as the deck allows (2.0 um, 1.0
# apart).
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
add_pdn_connect -grid slice -layers {M6 M9} -cut_pitch {0.114 0.114} -dont_use_vias {.*widePWR.*} -max_columns $slice_stack_columns

pdngen

# M8 straps over the slices, in the free bands between their M6 pin
# pairs and of alternate nets, so that a pad's current spreads east and
# west over the slices as well as along its M9 strap. Each is as wide as
# the deck allows and keeps 1.0 um from the pins, because the deck asks
# for 1.0 um between long M8 edges (M8.S.8) and the via stacks on the
# pins carry M8 pads. Straps over the pins themselves would stand 0.096
# um apart. Each strap takes a via array at every M9 strap of its net.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
set m8 [[ord::get_db_tech] findLayer M8]
set m9 [[ord::get_db_tech] findLayer M9]
set band_width [expr {round($slice_m8_width * $units)}]
set band_space [expr {round($slice_m8_space * $units)}]
set band_via [$block findVia $slice_m8_via]
if {$band_via eq "NULL"} {
    error "no via $slice_m8_via in the grid"
}

# Find the M9 straps of each net
foreach net {VDD VSS} {
    set m9_straps($net) {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m9} continue
            lappend m9_straps($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

set straps 0
set vias 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bfd_slice"} continue
    set transform [$inst getTransform]

    # Collect the slice's M6 pins in the top's coordinates
    set bands {}
    foreach net {VDD VSS} {
        foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $m6} continue
                set rect [$box getBox]
                $transform apply $rect
                lappend bands [list [$rect yMin] [$rect yMax] [$rect xMin] [$rect xMax]]
            }
        }
    }
    set bands [lsort -integer -index 0 $bands]

    # Place a strap in each gap wide enough for it and its spacing
    set index 0
    foreach lower [lrange $bands 0 end-1] upper [lrange $bands 1 end] {
        set gap_low [lindex $lower 1]
        set gap_high [lindex $upper 0]
        if {$gap_high - $gap_low < $band_width + 2 * $band_space} continue
        set net [lindex {VDD VSS} [expr {$index % 2}]]
        incr index
        set middle [expr {($gap_low + $gap_high) / 2}]
        set y1 [expr {$middle - $band_width / 2}]
        set y2 [expr {$y1 + $band_width}]
        set x1 [lindex $lower 2]
        set x2 [lindex $lower 3]
        set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
        odb::dbSBox_create $wire $m8 $x1 $y1 $x2 $y2 STRIPE
        incr straps
        foreach strap $m9_straps($net) {
            lassign $strap sx1 sy1 sx2 sy2
            if {$sx1 < $x1 || $sx2 > $x2 || $sy1 > $y1 || $sy2 < $y2} continue
            odb::dbSBox_create $wire $band_via [expr {($sx1 + $sx2) / 2}] $middle STRIPE
            incr vias
        }
    }
}
if {!$straps || !$vias} {
    error "no M8 strap or no via over the slices"
}
puts "flow: $straps M8 straps over the slices, $vias vias to M9"
flow::save_stage 2_pdn
