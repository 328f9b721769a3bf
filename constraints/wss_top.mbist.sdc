# Memory BIST runs at core speed with scan and test bypasses off, the conditions of functional mode,
# so the BIST control paths are timed by the same clocks, budgets and derates.
source constraints/wss_top.func.sdc
