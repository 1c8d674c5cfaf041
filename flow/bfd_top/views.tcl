# Engine abstract and timing views

source [file dirname [info script]]/setup.tcl

# Read one corner, with the slice's view of the same corner, so that each
# view keeps its own clock-to-output
set corner $::env(FLOW_CORNER)
define_corners $corner
foreach vt {RVT LVT SLVT} {
    foreach file [kit_liberty [string toupper $corner] $vt] {
        read_liberty -corner $corner $file
    }
}
read_liberty -corner $corner $slice_views/bfd_slice_$corner.lib
flow::open_stage $::env(FLOW_VIEW_STAGE)

# Time the built tree with the extracted wires
read_spef $flow::results/final.spef
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1

# Leave the driving cell out, as the slice's views do, since a timing
# model may count it into every arc. The engine's SDC has no switch for
# it, so the command is set aside while the file is read.
set spaces {}
foreach space {:: ::sta::} {
    if {[llength [info commands ${space}set_driving_cell]]} {
        rename ${space}set_driving_cell ${space}kept_set_driving_cell
        proc ${space}set_driving_cell args {}
        lappend spaces $space
    }
}
try {
    flow::read_constraints $constraints
} finally {
    foreach space $spaces {
        rename ${space}set_driving_cell {}
        rename ${space}kept_set_driving_cell ${space}set_driving_cell
    }
}
if {[llength $flow::unmatched]} {
    error "[llength $flow::unmatched] constraints match nothing"
}

# Write the timing view under the configuration's name. The cell keeps
# the module's name, bfd_top.
set name $::env(FLOW_VIEW_NAME)
set views $::env(FLOW_VIEWS)
file mkdir $views
write_timing_model -corner $corner -library_name ${name}_$corner $views/${name}_$corner.lib

# Write the abstract from the slow corner's session. Its supply pins are
# the M9 straps, where the chip's grid joins the engine, because the grid
# was built without pins there. This session saves no database.
if {$corner eq "ss"} {
    set block [ord::get_db_block]
    set top_layer [[ord::get_db_tech] findLayer M9]
    foreach supply {VDD VSS} {
        set bterm [$block findBTerm $supply]
        if {$bterm eq "NULL"} {
            error "the engine has no supply port $supply"
        }
        set count 0
        foreach swire [[$block findNet $supply] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $top_layer} continue
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $top_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $pin setPlacementStatus FIRM
                incr count
            }
        }
        if {!$count} {
            error "$supply has no strap on M9"
        }
        puts "flow: $count M9 straps of $supply made pins"
    }
    write_abstract_lef -bloat_occupied_layers $views/$name.lef
}
puts "flow: wrote the $corner view of $name"
