# Slice clock arrivals

source [file dirname [info script]]/../bfd_slice/setup.tcl

# Read one corner
set corner $::env(CLOCK_CORNER)
define_corners $corner
foreach vt {RVT LVT SLVT} {
    foreach file [kit_liberty [string toupper $corner] $vt] {
        read_liberty -corner $corner $file
    }
}
foreach file $sram_libs {
    read_liberty -corner $corner $file
}
flow::open_stage $::env(CLOCK_STAGE)

# Time the routed slice in functional mode on its built tree
read_spef $flow::results/final.spef
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
flow::read_constraints $constraints
if {[llength $flow::unmatched]} {
    error "[llength $flow::unmatched] constraints match nothing"
}
if {abs([sta::time_sta_ui 1e-12] - 1) > 1e-6} {
    error "the constraints are not in ps"
}
puts "clock: timing the routed slice at $corner"

# Take each arrival midway between early and late, as the port budgets
# do, so that the on-chip variation does not count as skew
proc clock_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > 1e6} {
        error "no clock arrives at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# Collect the register clock pins, without clock gates and SRAMs
set registers {}
foreach pin [all_registers -edge_triggered -rise_clock core_clk -clock_pins] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match ICG* $cell] || $cell in $kit_sram_masters} continue
    lappend registers [clock_arrival $pin]
}
if {![llength $registers]} {
    error "no register is clocked by core_clk"
}
set registers [lsort -real $registers]
set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
set count [llength $registers]
set low [lindex $registers 0]
set high [lindex $registers end]
set tenth [lindex $registers [expr {$count / 10}]]
set ninetieth [lindex $registers [expr {$count * 9 / 10}]]

# Measure the SRAM clock pins against the mean register
set srams {}
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst ref_name] ni $kit_sram_masters} continue
    set pin [get_pins [get_full_name $inst]/clk]
    set arrival [clock_arrival $pin]
    lappend srams [list [get_full_name $inst] $arrival [expr {$mean - $arrival}]]
}
if {![llength $srams]} {
    error "no SRAM clock pin found"
}
set leads [lsort -real [lmap sram $srams {lindex $sram 2}]]

# Collect the registers at the ports, which the spine registers talk to.
# Leave scan_en out, since it reaches every scan flop.
set port_pins {}
foreach pin [get_fanout -from [get_ports -quiet {rec_* tick rst_n txs_ready evs_ready scan_in*}] -endpoints_only -flat] {
    lappend port_pins $pin
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    lappend port_pins $pin
}
set port_registers {}
foreach pin $port_pins {
    set inst [get_property $pin instance]
    set name [get_full_name $inst]
    if {[dict exists $port_registers $name] || ![string match SDFH* [get_property $inst ref_name]]} continue
    dict set port_registers $name [clock_arrival [get_pins $name/CLK]]
}
if {![dict size $port_registers]} {
    error "no register found at the ports"
}
set ports [lsort -real [dict values $port_registers]]
set port_mean [expr {[tcl::mathop::+ {*}$ports] / [llength $ports]}]

# Write this corner's part of the report
set file [open $::env(CLOCK_OUT) w]
puts $file "Corner [string toupper $corner]"
puts $file [format "  register clock pins  %d" $count]
puts $file [format "  insertion delay      min %.1f  mean %.1f  max %.1f ps" $low $mean $high]
puts $file [format "  10%% to 90%% of pins   %.1f to %.1f ps" $tenth $ninetieth]
puts $file [format "  spread               %.1f ps" [expr {$high - $low}]]
puts $file [format "  port registers       %d, min %.1f  mean %.1f  max %.1f ps, spread %.1f ps" \
    [llength $ports] [lindex $ports 0] $port_mean [lindex $ports end] [expr {[lindex $ports end] - [lindex $ports 0]}]]
puts $file [format "  SRAM lead            %.1f to %.1f ps before the mean register" [lindex $leads 0] [lindex $leads end]]
foreach sram [lsort -index 0 $srams] {
    puts $file [format "    %-40s %7.1f ps, lead %5.1f ps" {*}$sram]
}
close $file
puts [format "clock: %s insertion %.1f to %.1f ps, mean %.1f ps, SRAM lead %.1f to %.1f ps" \
    $corner $low $high $mean [lindex $leads 0] [lindex $leads end]]
