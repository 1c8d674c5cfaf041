# Slice abstract for the top

source [file dirname [info script]]/setup.tcl

# One corner a session, so that each view keeps its own clock-to-output
set corner $::env(FLOW_CORNER)
set views $flow::results/views
file mkdir $views
define_corners $corner
foreach vt {RVT LVT SLVT} {
    foreach file [kit_liberty [string toupper $corner] $vt] {
        read_liberty -corner $corner $file
    }
}
foreach file $sram_libs {
    read_liberty -corner $corner $file
}
flow::open_stage $::env(FLOW_VIEW_STAGE)

# The views carry no driving cell, which would be counted into every arc
set ::env(ABSTRACT_VIEW) 1
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
flow::read_constraints $constraints
read_spef $flow::results/final.spef

write_timing_model -corner $corner -library_name bfd_slice_$corner $views/bfd_slice_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/bfd_slice.lef
}
puts "flow: wrote the $corner view"
