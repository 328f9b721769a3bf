# Placement, clock tree and repair use the functional constraints with scan_en and test_mode
# left free, so that the chains' shift paths get hold repair too. Signoff's modes hold both by
# case analysis.
set ::wss_flow_test_free 1
source constraints/wss_top.func.sdc

# Both test inputs are static while the core clock runs at speed, so no path from them is timed.
set test_inputs [top_ports scan_en test_mode]
set_input_delay {*}$core_outside -max 0 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
# static test inputs
set_false_path -from $test_inputs
