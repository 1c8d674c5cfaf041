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
set stream_out [get_ports {txs_data* txs_keep* txs_last txs_user txs_valid}]
set stream_ready [get_ports txs_ready]
set event_out [get_ports {evs_data* evs_valid}]
set event_ready [get_ports evs_ready]

# Port budgets by version. Version 1 is the plan's. Version 2 comes from
# the first flat run: records and credits reached the slice pins at
# least 185 and 275 ps inside their version 1 budgets on every slice, and
# keep 50 ps of that in hand; events came up to 3 ps later than the
# slice alone assumed and get 10 ps more; the stream kept 23 ps and stays.
set budget 2
if {[info exists ::env(SLICE_BUDGET)]} {
    set budget $::env(SLICE_BUDGET)
}
if {$budget == 1} {
    set record_budget 650
    set credit_budget 650
    set event_budget 500
} else {
    set record_budget 520
    set credit_budget 430
    set event_budget 510
}
set stream_budget 500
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
    set_input_delay {*}$outside -max $record_budget $record_in
    set_input_delay {*}$outside -min 0 $record_in
    set_output_delay {*}$outside -max $credit_budget [get_ports crd_return]
    set_output_delay {*}$outside -min 0 [get_ports crd_return]

    # Transmit stream and events to the column node
    set_output_delay {*}$outside -max $stream_budget $stream_out
    set_output_delay {*}$outside -min 0 $stream_out
    set_input_delay {*}$outside -max $stream_budget $stream_ready
    set_input_delay {*}$outside -min 0 $stream_ready

    # Events to the column node
    set_output_delay {*}$outside -max $event_budget $event_out
    set_output_delay {*}$outside -min 0 $event_out
    set_input_delay {*}$outside -max $event_budget $event_ready
    set_input_delay {*}$outside -min 0 $event_ready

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

        # Keep 15 ps of hold in hand on the scan inputs, which drive chain
        # heads through a buffer or two. Sign-off's reference register sat
        # about 15 ps from the flow's on the slice of release 1.6, and read
        # -9.7 ps there.
        set_input_delay {*}$outside -min -15 $scan_in
    }
}
