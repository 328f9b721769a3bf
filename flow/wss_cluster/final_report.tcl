source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/wss_cluster/setup.tcl

open_block final {slow fast}
puts "final report: setup WNS [sta::time_sta_ui [sta::worst_slack_cmd max]] ps, hold WNS [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 -corner slow > [stage_path reports/final_checks.txt]
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 -corner fast > [stage_path reports/final_hold.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_path reports/final_electrical.txt]
report_stage final
