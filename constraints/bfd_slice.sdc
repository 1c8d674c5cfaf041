# Slice constraints

# Mode: func, shift, or flow (the default) for implementation. In flow
# mode scan_en is left free so that repair sees shift and capture paths
# alike, with the scan ports held to the functional budget.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set_units -time ps -capacitance fF

# Clock core_clk
set period 1000
if {$mode eq "shift"} {
    set period 10000
}
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable by mode
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# Port drivers and loads. The slice views for the top are written without
# the driving cell, which would otherwise be counted into every arc.
if {![info exists ::env(ABSTRACT_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_max_transition 200 [all_outputs]

# On-chip variation. The SRAMs have a typical view only, so their delays
# get 10% both ways and their setup and hold checks grow by 10%.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set macros [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros
set_timing_derate -early 1.10 -cell_check $macros
set_timing_derate -late 1.10 -cell_check $macros

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set record_in [get_ports {rec_* tick rst_n}]
set stream_out [get_ports {txs_data* txs_keep* txs_last txs_user txs_valid evs_data* evs_valid}]
set ready_in [get_ports {txs_ready evs_ready}]
set scan_in [get_ports {scan_en scan_in*}]
set scan_out [get_ports scan_out*]

if {$mode eq "shift"} {
    # Shift: every port carries the top's scan budget plus the spine wire
    set inputs [all_inputs -no_clocks]
    set_input_delay {*}$outside -max 3700 $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max 3700 [all_outputs]
    set_output_delay {*}$outside -min 0 [all_outputs]
} else {
    # Record bus, tick and reset from the spine flop bank
    set_input_delay {*}$outside -max 650 $record_in
    set_input_delay {*}$outside -min 0 $record_in
    set_output_delay {*}$outside -max 650 [get_ports crd_return]
    set_output_delay {*}$outside -min 0 [get_ports crd_return]

    # Transmit stream and events to the column node
    set_output_delay {*}$outside -max 500 $stream_out
    set_output_delay {*}$outside -min 0 $stream_out
    set_input_delay {*}$outside -max 500 $ready_in
    set_input_delay {*}$outside -min 0 $ready_in

    # Scan ports
    set_input_delay {*}$outside -max 500 $scan_in
    set_input_delay {*}$outside -min 0 $scan_in
    set_output_delay {*}$outside -max 500 $scan_out
    set_output_delay {*}$outside -min 0 $scan_out

    # Scan ports change only between shift and capture, at the 10 ns shift
    # period, so in flow mode their paths get ten cycles for setup while
    # hold repair still sees them
    if {$mode eq "flow"} {
        set_multicycle_path -setup 10 -from $scan_in
        set_multicycle_path -hold 9 -from $scan_in
        set_multicycle_path -setup 10 -to $scan_out
        set_multicycle_path -hold 9 -to $scan_out
    }
}
