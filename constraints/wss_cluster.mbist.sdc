# Memory BIST runs at core speed with scan and test bypasses off, the conditions of functional mode,
# so the engine's paths to the SRAMs are timed by the same clock, budgets and derates.
source constraints/wss_cluster.func.sdc
