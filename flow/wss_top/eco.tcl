source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/wss_top/setup.tcl

# an ECO opens a saved stage, applies its patch scripts in order and saves a stage of its own
open_block $::env(ECO_BASE)
set_dont_use $dont_use
foreach patch $::env(ECO_PATCHES) {
  source $patch
}

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_stage $::env(ECO_STAGE)
save_block $::env(ECO_STAGE)
