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

# The SRAM's views (make kit): the kit's typical view with its internal power set to zero, so
# that power counts each SRAM once, at the 2.0 mW of the limits, and slow and fast views derived
# from it by scripts/sram_corner_views.py with the kit's own flip-flops' SS/TT and FF/TT ratios
# (Nene-WSS design plan, section SRAM corner views). The derived views are estimates.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$build/kit/fakeregfile_128x64_SS.lib", typical = "$build/kit/fakeregfile_128x64_TT.lib", fast = "$build/kit/fakeregfile_128x64_FF.lib" }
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
reason = "the fail flags are loaded one core_clk cycle before done rises and cleared one cycle after it falls, in a core reset too. The TAP takes them at the tck edge at which the output of done's two-stage synchronizer rises, holds them while it is high, and reports done and the flags only while the next sample still shows done, so every flag that BIST_STATUS reports was sampled while done was high and the flags were settled"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP is reset asynchronously by trst_n (interface specification, Resets), which the test controller releases with tck stopped"

[[crossing]]
scheme = "other"
from = ["hresetn"]
reason = "hresetn sets the AHB slave's hreadyout register from the first hclk edge at which it is low, as AHB-Lite requires during reset, and takes the rest of the slave into reset through its synchronizer. The slave leaves reset on the pin's rising edge, and with the bus idle every flop's next state, hreadyout's included, equals its reset value, so the release needs no synchronizer. The hreadyout register can go metastable only when hresetn falls during a data phase, and then the master is in reset too"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register field lies above bit 9, so write data bits 31 to 10 are not stored, and BUSY transfers are treated as IDLE, so htrans[0] is not read (interface specification, AHB-Lite slave and register map)"

[[coverage.exclude]]
module = "wss_steal_request"
text = ["end else if (timer != '1) begin"]
reason = "the steal timer saturates only after 2^32 - 1 cycles of one steal, which no run can reach"

[[coverage.exclude]]
module = "wss_bist_control"
text = ["default: phase <= IDLE;"]
reason = "the phase register has three codes, and no input leads to its fourth, which only the default item takes"

# generated by scripts/top_power_sources.py from the floorplan; edits below this line are lost
[power]
sources.VDD = [
    ["M9", 41.38, 29.44],
    ["M9", 31.38, 29.44],
    ["M9", 41.38, 129.44],
    ["M9", 31.38, 129.44],
    ["M9", 41.38, 229.44],
    ["M9", 31.38, 229.44],
    ["M9", 91.38, 79.44],
    ["M9", 81.38, 79.44],
    ["M9", 91.38, 179.44],
    ["M9", 81.38, 179.44],
    ["M9", 91.38, 279.44],
    ["M9", 81.38, 279.44],
    ["M9", 141.38, 29.44],
    ["M9", 131.38, 29.44],
    ["M9", 141.38, 129.44],
    ["M9", 131.38, 129.44],
    ["M9", 141.38, 229.44],
    ["M9", 131.38, 229.44],
    ["M9", 191.38, 79.44],
    ["M9", 181.38, 79.44],
    ["M9", 191.38, 179.44],
    ["M9", 181.38, 179.44],
    ["M9", 191.38, 279.44],
    ["M9", 181.38, 279.44],
    ["M9", 241.38, 29.44],
    ["M9", 231.38, 29.44],
    ["M9", 241.38, 129.44],
    ["M9", 231.38, 129.44],
    ["M9", 241.38, 229.44],
    ["M9", 231.38, 229.44],
    ["M9", 291.38, 79.44],
    ["M9", 281.38, 79.44],
    ["M9", 291.38, 179.44],
    ["M9", 281.38, 179.44],
    ["M9", 291.38, 279.44],
    ["M9", 281.38, 279.44],
    ["M9", 341.38, 29.44],
    ["M9", 331.38, 29.44],
    ["M9", 341.38, 129.44],
    ["M9", 331.38, 129.44],
    ["M9", 341.38, 229.44],
    ["M9", 331.38, 229.44],
    ["M9", 391.38, 79.44],
    ["M9", 381.38, 79.44],
    ["M9", 391.38, 179.44],
    ["M9", 381.38, 179.44],
    ["M9", 391.38, 279.44],
    ["M9", 381.38, 279.44],
    ["M9", 441.38, 29.44],
    ["M9", 431.38, 29.44],
    ["M9", 441.38, 129.44],
    ["M9", 431.38, 129.44],
    ["M9", 441.38, 229.44],
    ["M9", 431.38, 229.44],
    ["M9", 491.38, 79.44],
    ["M9", 481.38, 79.44],
    ["M9", 491.38, 179.44],
    ["M9", 481.38, 179.44],
    ["M9", 491.38, 279.44],
    ["M9", 481.38, 279.44],
    ["M9", 541.38, 29.44],
    ["M9", 531.38, 29.44],
    ["M9", 541.38, 129.44],
    ["M9", 531.38, 129.44],
    ["M9", 541.38, 229.44],
    ["M9", 531.38, 229.44],
    ["M9", 591.38, 79.44],
    ["M9", 581.38, 79.44],
    ["M9", 591.38, 179.44],
    ["M9", 581.38, 179.44],
    ["M9", 591.38, 279.44],
    ["M9", 581.38, 279.44],
]
sources.VSS = [
    ["M9", 36.38, 79.44],
    ["M9", 26.38, 79.44],
    ["M9", 36.38, 179.44],
    ["M9", 26.38, 179.44],
    ["M9", 36.38, 279.44],
    ["M9", 26.38, 279.44],
    ["M9", 86.38, 29.44],
    ["M9", 76.38, 29.44],
    ["M9", 86.38, 129.44],
    ["M9", 76.38, 129.44],
    ["M9", 86.38, 229.44],
    ["M9", 76.38, 229.44],
    ["M9", 136.38, 79.44],
    ["M9", 126.38, 79.44],
    ["M9", 136.38, 179.44],
    ["M9", 126.38, 179.44],
    ["M9", 136.38, 279.44],
    ["M9", 126.38, 279.44],
    ["M9", 186.38, 29.44],
    ["M9", 176.38, 29.44],
    ["M9", 186.38, 129.44],
    ["M9", 176.38, 129.44],
    ["M9", 186.38, 229.44],
    ["M9", 176.38, 229.44],
    ["M9", 236.38, 79.44],
    ["M9", 226.38, 79.44],
    ["M9", 236.38, 179.44],
    ["M9", 226.38, 179.44],
    ["M9", 236.38, 279.44],
    ["M9", 226.38, 279.44],
    ["M9", 286.38, 29.44],
    ["M9", 276.38, 29.44],
    ["M9", 286.38, 129.44],
    ["M9", 276.38, 129.44],
    ["M9", 286.38, 229.44],
    ["M9", 276.38, 229.44],
    ["M9", 336.38, 79.44],
    ["M9", 326.38, 79.44],
    ["M9", 336.38, 179.44],
    ["M9", 326.38, 179.44],
    ["M9", 336.38, 279.44],
    ["M9", 326.38, 279.44],
    ["M9", 386.38, 29.44],
    ["M9", 376.38, 29.44],
    ["M9", 386.38, 129.44],
    ["M9", 376.38, 129.44],
    ["M9", 386.38, 229.44],
    ["M9", 376.38, 229.44],
    ["M9", 436.38, 79.44],
    ["M9", 426.38, 79.44],
    ["M9", 436.38, 179.44],
    ["M9", 426.38, 179.44],
    ["M9", 436.38, 279.44],
    ["M9", 426.38, 279.44],
    ["M9", 486.38, 29.44],
    ["M9", 476.38, 29.44],
    ["M9", 486.38, 129.44],
    ["M9", 476.38, 129.44],
    ["M9", 486.38, 229.44],
    ["M9", 476.38, 229.44],
    ["M9", 536.38, 79.44],
    ["M9", 526.38, 79.44],
    ["M9", 536.38, 179.44],
    ["M9", 526.38, 179.44],
    ["M9", 536.38, 279.44],
    ["M9", 526.38, 279.44],
    ["M9", 586.38, 29.44],
    ["M9", 576.38, 29.44],
    ["M9", 586.38, 129.44],
    ["M9", 576.38, 129.44],
    ["M9", 586.38, 229.44],
    ["M9", 576.38, 229.44],
]
