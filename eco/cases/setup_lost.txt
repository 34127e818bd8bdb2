setup_wns_func -0.100
setup_tns_func -2.500
setup_wns_shift 1.974762
setup_tns_shift 0.0
hold_wns 0.025
hold_violations 0
hold_near 0
slew_worst 0.850
slew_violations 0
