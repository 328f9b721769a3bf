include = "signoff/wss_top.limits.toml"
design = "design.json"

[vars]
build = "build"

[files]
synth = "$build/wss_top/synth.v"
odb = "$build/wss_top/final.odb"
gds = "$build/wss_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wss_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wss_top.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/wss_top.mbist.sdc"]

# Port budgets of shift mode, at the same share of its 10 ns period as in functional mode, and of
# the ports that the limits leave to the constraints: scan chains as the intake, and JTAG with a
# tenth of the test clock's period for the test controller's pads and board.
[[timing.port]]
name = "pp_*"
modes = ["shift"]
input_pct = [0.0, 64.8]
output_pct = [0.0, 64.8]

[[timing.port]]
name = "egr_*"
modes = ["shift"]
input_pct = [0.0, 64.8]
output_pct = [0.0, 64.8]

[[timing.port]]
name = "cls_*"
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# At speed (functional and memory BIST modes) scan_en is held low and the tester samples no scan
# port; the ports keep a fifth of the period only so that they stay timed, since a partition's
# chain ends up to 500 um from the west edge.
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = "tms"
input_pct = [0.0, 10.0]

[[timing.port]]
name = "tdi"
input_pct = [0.0, 10.0]

[[timing.port]]
name = "tdo"
output_pct = [0.0, 10.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the top's DFFHQN flops on core_clk and hclk after the floorplan, and chains 32 to 34 (core_clk) and 35 (hclk), ordered by placement, are stitched after global placement; each of those scan_out ports is driven by its chain's last flop in place of the RTL's constant 0"

# The hardened partition, by the views of its own flow.
[[macro]]
name = "wss_cluster"
lef = "$build/wss_cluster/views/wss_cluster.lef"
lib = { slow = "$build/wss_cluster/views/wss_cluster_SS.lib", typical = "$build/wss_cluster/views/wss_cluster_TT.lib", fast = "$build/wss_cluster/views/wss_cluster_FF.lib" }
gds = "$build/wss_cluster/final.gds"

# The kit's view with its internal power set to zero (make kit), so that power counts each SRAM
# once, at the 2.0 mW of the limits; its timing is the kit's typical view unchanged.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$build/kit/fakeregfile_128x64.signoff.lib", typical = "$build/kit/fakeregfile_128x64.signoff.lib", fast = "$build/kit/fakeregfile_128x64.signoff.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

# clock domain crossings of the top: handshakes and resets between core_clk, hclk and tck
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.reg_req", "u_regfile.reg_ack", "u_regfile.ready_q", "u_tap.bist_req", "u_bist_control.bist_done", "u_bist_control.bist_running", "rst_n", "u_hclk_reset_sync.stage[1]"]
reason = "request and acknowledge of the register access handshake, the core domain's ready, the BIST request, done and running bits, and the core and hclk resets carried into the other domains, each into a synchronizer of two or three stages"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn", "trst_n"]
to = ["u_core_reset_sync.stage", "u_hclk_reset_sync.stage", "u_bist_control.u_sync.stage"]
reason = "the raw core and hclk resets into their synchronizers, and the raw TAP reset into the core side's BIST request synchronizer, which it clears"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.reg_addr", "u_ahb_slave.reg_wdata", "u_ahb_slave.reg_write"]
reason = "held by the AHB slave from the request until the acknowledge; the register file takes them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.reg_rdata"]
reason = "held by the register file from the acknowledge until the request falls; the AHB slave takes it on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_bist_control.bist_fail"]
to = ["u_tap.fail_hold"]
reason = "the fail flags settle before done rises and stay until the request falls, and done reaches the TAP through a two-stage synchronizer, so a Capture-DR of BIST_STATUS that reads done high reads settled flags"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP is reset asynchronously by trst_n (interface specification, Resets), which the test controller releases with tck stopped"

[[crossing]]
scheme = "other"
from = ["hresetn"]
reason = "hresetn enters the AHB slave's reset through its synchronizer and leaves it on the pin's rising edge; with the bus idle every flop's next state equals its reset value, so the release needs no synchronizer"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register field lies above bit 9, so write data bits 31 to 10 are not stored, and BUSY transfers are treated as IDLE, so htrans[0] is not read (interface specification, AHB-Lite slave and register map)"

# generated by scripts/top_power_sources.py from the floorplan; edits below this line are lost
[power]
sources.VDD = [
    ["M9", 42.46, 29.98],
    ["M9", 32.46, 29.98],
    ["M9", 42.46, 129.98],
    ["M9", 32.46, 129.98],
    ["M9", 42.46, 229.98],
    ["M9", 32.46, 229.98],
    ["M9", 92.46, 79.98],
    ["M9", 82.46, 79.98],
    ["M9", 92.46, 179.98],
    ["M9", 82.46, 179.98],
    ["M9", 92.46, 279.98],
    ["M9", 82.46, 279.98],
    ["M9", 142.46, 29.98],
    ["M9", 132.46, 29.98],
    ["M9", 142.46, 129.98],
    ["M9", 132.46, 129.98],
    ["M9", 142.46, 229.98],
    ["M9", 132.46, 229.98],
    ["M9", 192.46, 79.98],
    ["M9", 182.46, 79.98],
    ["M9", 192.46, 179.98],
    ["M9", 182.46, 179.98],
    ["M9", 192.46, 279.98],
    ["M9", 182.46, 279.98],
    ["M9", 242.46, 29.98],
    ["M9", 232.46, 29.98],
    ["M9", 242.46, 129.98],
    ["M9", 232.46, 129.98],
    ["M9", 242.46, 229.98],
    ["M9", 232.46, 229.98],
    ["M9", 292.46, 79.98],
    ["M9", 282.46, 79.98],
    ["M9", 292.46, 179.98],
    ["M9", 282.46, 179.98],
    ["M9", 292.46, 279.98],
    ["M9", 282.46, 279.98],
    ["M9", 342.46, 29.98],
    ["M9", 332.46, 29.98],
    ["M9", 342.46, 129.98],
    ["M9", 332.46, 129.98],
    ["M9", 342.46, 229.98],
    ["M9", 332.46, 229.98],
    ["M9", 392.46, 79.98],
    ["M9", 382.46, 79.98],
    ["M9", 392.46, 179.98],
    ["M9", 382.46, 179.98],
    ["M9", 392.46, 279.98],
    ["M9", 382.46, 279.98],
    ["M9", 442.46, 29.98],
    ["M9", 432.46, 29.98],
    ["M9", 442.46, 129.98],
    ["M9", 432.46, 129.98],
    ["M9", 442.46, 229.98],
    ["M9", 432.46, 229.98],
    ["M9", 492.46, 79.98],
    ["M9", 482.46, 79.98],
    ["M9", 492.46, 179.98],
    ["M9", 482.46, 179.98],
    ["M9", 492.46, 279.98],
    ["M9", 482.46, 279.98],
    ["M9", 542.46, 29.98],
    ["M9", 532.46, 29.98],
    ["M9", 542.46, 129.98],
    ["M9", 532.46, 129.98],
    ["M9", 542.46, 229.98],
    ["M9", 532.46, 229.98],
    ["M9", 592.46, 79.98],
    ["M9", 582.46, 79.98],
    ["M9", 592.46, 179.98],
    ["M9", 582.46, 179.98],
    ["M9", 592.46, 279.98],
    ["M9", 582.46, 279.98],
]
sources.VSS = [
    ["M9", 37.46, 79.98],
    ["M9", 27.46, 79.98],
    ["M9", 37.46, 179.98],
    ["M9", 27.46, 179.98],
    ["M9", 37.46, 279.98],
    ["M9", 27.46, 279.98],
    ["M9", 87.46, 29.98],
    ["M9", 77.46, 29.98],
    ["M9", 87.46, 129.98],
    ["M9", 77.46, 129.98],
    ["M9", 87.46, 229.98],
    ["M9", 77.46, 229.98],
    ["M9", 137.46, 79.98],
    ["M9", 127.46, 79.98],
    ["M9", 137.46, 179.98],
    ["M9", 127.46, 179.98],
    ["M9", 137.46, 279.98],
    ["M9", 127.46, 279.98],
    ["M9", 187.46, 29.98],
    ["M9", 177.46, 29.98],
    ["M9", 187.46, 129.98],
    ["M9", 177.46, 129.98],
    ["M9", 187.46, 229.98],
    ["M9", 177.46, 229.98],
    ["M9", 237.46, 79.98],
    ["M9", 227.46, 79.98],
    ["M9", 237.46, 179.98],
    ["M9", 227.46, 179.98],
    ["M9", 237.46, 279.98],
    ["M9", 227.46, 279.98],
    ["M9", 287.46, 29.98],
    ["M9", 277.46, 29.98],
    ["M9", 287.46, 129.98],
    ["M9", 277.46, 129.98],
    ["M9", 287.46, 229.98],
    ["M9", 277.46, 229.98],
    ["M9", 337.46, 79.98],
    ["M9", 327.46, 79.98],
    ["M9", 337.46, 179.98],
    ["M9", 327.46, 179.98],
    ["M9", 337.46, 279.98],
    ["M9", 327.46, 279.98],
    ["M9", 387.46, 29.98],
    ["M9", 377.46, 29.98],
    ["M9", 387.46, 129.98],
    ["M9", 377.46, 129.98],
    ["M9", 387.46, 229.98],
    ["M9", 377.46, 229.98],
    ["M9", 437.46, 79.98],
    ["M9", 427.46, 79.98],
    ["M9", 437.46, 179.98],
    ["M9", 427.46, 179.98],
    ["M9", 437.46, 279.98],
    ["M9", 427.46, 279.98],
    ["M9", 487.46, 29.98],
    ["M9", 477.46, 29.98],
    ["M9", 487.46, 129.98],
    ["M9", 477.46, 129.98],
    ["M9", 487.46, 229.98],
    ["M9", 477.46, 229.98],
    ["M9", 537.46, 79.98],
    ["M9", 527.46, 79.98],
    ["M9", 537.46, 179.98],
    ["M9", 527.46, 179.98],
    ["M9", 537.46, 279.98],
    ["M9", 527.46, 279.98],
    ["M9", 587.46, 29.98],
    ["M9", 577.46, 29.98],
    ["M9", 587.46, 129.98],
    ["M9", 577.46, 129.98],
    ["M9", 587.46, 229.98],
    ["M9", 577.46, 229.98],
]

[[coverage.exclude]]
module = "wss_steal_request"
text = ["end else if (timer != '1) begin"]
reason = "the steal timer saturates only after 2^32 - 1 cycles of one steal, which no run can reach"

[[coverage.exclude]]
module = "wss_bist_control"
text = ["default: phase <= IDLE;"]
reason = "the phase register has three codes, and no input leads to its fourth, which only the default item takes"
