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

# Processor inputs: flat timing of both levels derates the whole tree of both levels, late to
# the budget's register and early to the capture flop in the partition (549.9 against 477.9 ps at
# SS), which this level's partition views do not show. This level met the ready inputs with 28.6
# ps to spare where flat timing missed them by 13.2 ps, and its hold repair had put a 29.8 ps
# buffer on one of them that hold no longer needed after routing (33.8 ps of hold slack at FF
# with it; run record 019). The flow repairs them against 45 ps more than the budget, so that
# setup repair works on them and hold repair adds no buffer that setup cannot afford; signoff's
# modes keep the budget of the functional constraints. With only the ready inputs so repaired,
# flat timing missed by 4.0 ps on 21 completion valid inputs, whose budget register sits behind
# a partition retire window clock gate (559.2 ps late-derated; run record 023): the same margin
# now covers every processor and egress input that ends in a partition.
set ready_budget [expr {round(720.0 * $core_period / 1111) + 45}]
set_input_delay {*}$core_outside -max $ready_budget [top_ports pp_desc_ready* pp_cpl_data* pp_cpl_valid* egr_ready*]
