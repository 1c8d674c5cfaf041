# Routed timing repair of the router's own

# Repair setup and hold on extracted wires, route again and undo a round
# that makes things worse. The top's hold cells on its input paths are
# chosen on estimated wires, and on the extracted ones they cost the
# eight-slice engine up to 17 ps of setup.
repair_routed_timing -setup_margin 5 -hold_margin 5 \
    -extract_args [list -ext_model_file $kit_dir/rcx_patterns.rules]
