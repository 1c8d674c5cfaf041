# Clock latency of a slice layout, for the comparison of base and change

source [file dirname [info script]]/../flow/bfd_slice/setup.tcl
flow::read_timing $block_libs
read_db $::env(LATENCY_DB)
set ::clock_tree_built 1
flow::read_constraints $constraints
foreach corner {ss ff} {
    read_spef -corner $corner $::env(LATENCY_SPEF)
}

# Clock latency and skew at the registers, each corner
foreach corner {ss ff} {
    puts "latency: corner $corner"
    report_clock_latency -corner $corner -digits 1
    report_clock_skew -corner $corner -digits 1
}
