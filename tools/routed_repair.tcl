# Routed timing repair of the router's own

# Repair setup and hold on extracted wires, route again and undo a round
# that makes things worse. The top's hold cells on its input paths are
# chosen on estimated wires, and on the extracted ones they cost the
# eight-slice engine up to 17 ps of setup. The repair extracts every net
# exactly, since its quick extraction read 10 ps more setup there than the
# hand-off's full one.
repair_routed_timing -setup_margin 5 -hold_margin 5 \
    -extract_args [list -exact -ext_model_file $kit_dir/rcx_patterns.rules]
