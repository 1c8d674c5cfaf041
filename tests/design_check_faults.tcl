# Design check on a damaged slice

source [file dirname [info script]]/../flow/bfd_slice/setup.tcl
flow::read_timing $block_libs
flow::open_stage 6_detail
flow::read_constraints [list {*}$constraints $flow::root/tests/cases/bfd_slice_unmatched.sdc]
source $kit_dir/setRC.tcl
set block [ord::get_db_block]

# Leave an output without its budget
puts "test: removing the budget of crd_return"
unset_output_delay -clock core_clk [get_ports crd_return]

# Move the wheel onto the hash ways
puts "test: moving the wheel SRAM onto a hash way"
set wheel [flow::find_macro fakeram7_64x256 *wheel_mem*]
set hash [flow::find_macro fakeram_256x64 *hash_mem1*]
$wheel setPlacementStatus PLACED
$wheel setLocation [[$hash getBBox] xMin] [[$hash getBBox] yMin]

# Cut one cell from its supply
puts "test: disconnecting the supply of one cell"
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}

set expected {"matches nothing" "timing set-up" "overlaps" "is not connected"}
with_output_to_variable report {
    set failed [catch {flow::check_design} message]
}
puts $report
set missing {}
foreach text $expected {
    if {[string first $text $report] < 0} {
        lappend missing $text
    }
}
if {!$failed || [llength $missing]} {
    puts "test: FAIL, the design check missed: $missing"
    exit 1
}
puts "test: the design check refused all four faults"
