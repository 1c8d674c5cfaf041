# Slice clock tree

source [file dirname [info script]]/setup.tcl
flow::read_timing $block_libs
flow::open_stage 6_detail
flow::read_constraints $constraints
source $kit_dir/setRC.tcl
set_dont_use $kit_dont_use
unset_dont_use $kit_hold_cells
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the net, so that the tree builder puts
# them on no macro tree of their own
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $kit_sram_masters} {
        set pin [$inst findITerm clk]
        if {[$pin getNet] ne $clock_net} {
            error "[$inst getName]/clk is not on the ungated clock net"
        }
        lappend sram_clocks $pin
        $pin disconnect
    }
}

# Build the tree with a bound on its skew. Unbounded, the tree builder
# spends skew on setup and clocks gated branches and neighbouring flops
# up to 50 ps apart, which hold repair then pays for on the scan paths.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    {*}$flow::tree_options

# Hang each SRAM clock pin on the nearest net of the ungated tree that
# arrives about 40 ps before the registers at the fast corner. The SRAM
# inputs need 55 ps of hold, which a register's clock-to-output alone
# does not give; an earlier SRAM clock meets it without a buffer chain on
# every input, and its read paths gain the same time.
estimate_parasitics -placement
set flop_arrivals {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flop_arrivals [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
    }
}
set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
set sram_lead 40.0
set target [expr {$flop_mean - $sram_lead}]
set taps {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^clkbuf_.*_clk$} $name]} continue
    set arrival [get_property [get_pins $name/Y] arrival_min_rise]
    if {$arrival < $target - 90 || $arrival > $target - 10} continue
    lappend taps $inst
}
if {![llength $taps]} {
    error "no clock buffer arrives before $target ps"
}

# Give each SRAM a buffer of its own beside its clock pin, and feed it
# from whichever of the twelve nearest taps lands the pin closest to the
# target
set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach pin $sram_clocks {
    set inst [$pin getInst]
    set name [$inst getName]
    set pin_box [$pin getBBox]
    set buffer [odb::dbInst_create $block $sram_buffer ${name}_clock_buffer]
    set x [expr {[$pin_box xMin] - ([$inst getOrient] eq "MY" ? -2 * $dbu : 3 * $dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set x [expr {[$pin_box xMax] + 2 * $dbu}]
    }
    $buffer setLocation $x [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set ranked {}
    foreach tap $taps {
        set box [$tap getBBox]
        lappend ranked [list [expr {abs([$box xMin] - $x) + abs([$box yMin] - [$pin_box yMin])}] $tap]
    }
    set best {}
    set best_error 1e30
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 11] {
        set tap_net [[[lindex $candidate 1] findITerm Y] getNet]
        [$buffer findITerm A] connect $tap_net
        estimate_parasitics -placement
        set error [expr {abs([get_property [get_pins $name/clk] arrival_min_rise] - $target)}]
        if {$error < $best_error} {
            set best_error $error
            set best $tap_net
        }
        [$buffer findITerm A] disconnect
    }
    [$buffer findITerm A] connect $best
}
global_connect
detailed_placement
estimate_parasitics -placement
foreach pin $sram_clocks {
    set name [[$pin getInst] getName]
    set arrival [get_property [get_pins $name/clk] arrival_min_rise]
    puts [format "clock: %s/clk at %.1f ps, %.1f ps before the mean register at %.1f ps" $name $arrival [expr {$flop_mean - $arrival}] $flop_mean]
}

# Port budgets now count from the built tree
set ::clock_tree_built 1
flow::read_constraints $constraints
estimate_parasitics -placement
flow::report_hold_misses 7_clock
repair_timing -setup -hold -hold_margin 5 {*}$flow::hold_options
detailed_placement
check_placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
flow::check_design
flow::save_stage 7_clock
