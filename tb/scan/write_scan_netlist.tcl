# openroad tb/scan/write_scan_netlist.tcl with SCAN_DB, SCAN_REPORT and SCAN_NETLIST in the environment
source flow/lib/scan.tcl

read_db $::env(SCAN_DB)
scan_report $::env(SCAN_REPORT) scan_en
write_verilog $::env(SCAN_NETLIST)
