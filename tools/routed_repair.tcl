# Repair on the routed database, sourced by flow/eco.tcl where a release names it

# Repair setup, hold, slew and capacitance in rounds, each routed and extracted, and undo a round
# that loses. The capacitance margin is the flow's own, since sign-off's slow extraction reads more.
repair_routed_timing -setup_margin $eco_routed_setup_margin -hold_margin $eco_routed_hold_margin -all_gains \
    -extract_args [list -ext_model_file $platform/IHP_rcx_patterns.rules] \
    -design_args [list -cap_margin $cap_margin]
