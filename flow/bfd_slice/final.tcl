# Slice hand-off: netlist, parasitics and reports of the routed database

source [file dirname [info script]]/setup.tcl
flow::read_timing $block_libs
flow::open_stage $::env(FLOW_FINAL_STAGE)
set ::clock_tree_built 1
flow::read_constraints $constraints
source $kit_dir/setRC.tcl

# Draw each SRAM supply bar again as an M4 strip of its net, over the
# bar. A via pad of the SRAM grid is 120 x 96 nm and breaks M4.W.3 on its
# own; merged with the strip it is as long as the bar. The SRAMs are
# empty cells in the GDS, and a level that reads the slice as a hardened
# block never draws their LEF bars, so the strip must be the slice's own
# metal. It goes in here, after routing, because drawn at the grid stage
# it moved the placement. It lies under the SRAM's own M4 obstruction.
# The kit's SRAM views put some signal pins 24 nm from the end of a bar,
# so each strip ends 40 nm from any signal pin level with its end or on
# the track beside it, where the slice's wires end (the deck's M4.S.2 and
# tip-to-tip M4.S.3).
set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set pin_space [expr {round(0.040 * [$block getDbUnitsPerMicron])}]
set track_reach [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
set strips 0
set trimmed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $kit_sram_masters} continue
    set transform [$inst getTransform]

    # Signal pins on M4, in the SRAM's own coordinates
    set pins {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $m4} continue
                lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    foreach net {VDD VSS} {
        set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
        foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $m4} continue
                set x1 [$box xMin]
                set y1 [$box yMin]
                set x2 [$box xMax]
                set y2 [$box yMax]

                # Keep clear of a signal pin by either end
                foreach pin $pins {
                    lassign $pin px1 py1 px2 py2
                    if {$py1 >= $y2 + $track_reach || $py2 <= $y1 - $track_reach} continue
                    if {$px2 <= $x1 && $x1 - $px2 < $pin_space} {
                        set x1 [expr {$px2 + $pin_space}]
                        incr trimmed
                    }
                    if {$px1 >= $x2 && $px1 - $x2 < $pin_space} {
                        set x2 [expr {$px1 - $pin_space}]
                        incr trimmed
                    }
                }
                set rect [$box getBox]
                $rect init $x1 $y1 $x2 $y2
                $transform apply $rect
                odb::dbSBox_create $wire $m4 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
                incr strips
            }
        }
    }
}
if {!$strips} {
    error "no SRAM supply bar found on M4"
}
puts "flow: $strips M4 strips over the SRAM supply bars, $trimmed ends kept clear of signal pins"

# Write the netlist and the final DEF
write_verilog $flow::results/final.v
write_def $flow::results/final.def

# Extract each corner from the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $flow::results/final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $flow::results/final.spef
}

# Report what the hand-off carries
check_antennas
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "flow: wrote the final views of [file tail $flow::results]"
