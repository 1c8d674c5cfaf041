# Top constraints

# Mode: func, shift, or flow (the default) for implementation, in which
# scan_en is left free and the scan ports get functional budgets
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

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set west_in [get_ports {rx_tdata* rx_tkeep* rx_tlast rx_tvalid tx_tready rst_n}]
set west_out [get_ports {rx_tready tx_tdata* tx_tkeep* tx_tlast tx_tvalid}]
set north_in [get_ports {tick evt_ready}]
set north_out [get_ports {evt_data* evt_valid}]
set scan_in [get_ports {scan_en scan_in*}]
set scan_out [get_ports scan_out*]

if {$mode eq "shift"} {
    # Shift: every port
    set inputs [all_inputs -no_clocks]
    set_input_delay {*}$outside -max 3000 $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max 3000 [all_outputs]
    set_output_delay {*}$outside -min 0 [all_outputs]
} else {
    # Packet pipeline on the west edge, with clock and reset
    set_input_delay {*}$outside -max 500 $west_in
    set_input_delay {*}$outside -min 0 $west_in
    set_output_delay {*}$outside -max 450 $west_out
    set_output_delay {*}$outside -min 0 $west_out

    # Protection switching and time base on the north edge
    set_input_delay {*}$outside -max 400 $north_in
    set_input_delay {*}$outside -min 0 $north_in
    set_output_delay {*}$outside -max 550 $north_out
    set_output_delay {*}$outside -min 0 $north_out

    # Scan ports on the east edge
    set_input_delay {*}$outside -max 500 $scan_in
    set_input_delay {*}$outside -min 0 $scan_in
    set_output_delay {*}$outside -max 450 $scan_out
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

# Hold guard on the inputs in flow mode
# The flow takes its reference register from its own extraction, after the
# wires are estimated or extracted, and on the eight-slice layout its setup
# read 1.6 ps from sign-off's. Its repair keeps 5 ps in hand on every input
# path. With 20 ps the hold cells on rx_tdata cost the eight-slice engine
# 6 ps of setup. Sign-off's modes keep the budgets above. The outputs get
# no guard, since hold cells there cost the north edge's event outputs
# their setup.
if {$mode eq "flow"} {
    set_input_delay {*}$outside -min -5 [all_inputs -no_clocks]
}
