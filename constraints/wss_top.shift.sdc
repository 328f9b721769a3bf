# Scan shift runs every clock at 10 ns, with the port budgets at the same share of the period as
# in functional mode.
set shift_period 10000
source constraints/wss_top.func.sdc
