include = "signoff/wss_cluster.limits.toml"
design = "designs/wss_cluster.json"

[vars]
build = "build"

[files]
synth = "$build/wss_cluster/synth.v"
odb = "$build/wss_cluster/final.odb"
gds = "$build/wss_cluster/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wss_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wss_cluster.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/wss_cluster.mbist.sdc"]

# Port budgets of the partition, as shares of the clock period so that one entry serves every
# mode: the top's 720 ps plus its 20 ps wire at the outer edge, and 600 ps for a spine register
# and its run along the spine.
[[timing.port]]
name = "pp_*"
input_pct = [0.0, 66.6]
output_pct = [0.0, 66.6]

[[timing.port]]
name = "egr_*"
input_pct = [0.0, 66.6]
output_pct = [0.0, 66.6]

[[timing.port]]
name = "in_*"
input_pct = [0.0, 54.0]
output_pct = [0.0, 54.0]

[[timing.port]]
name = "stl_*"
input_pct = [0.0, 54.0]
output_pct = [0.0, 54.0]

[[timing.port]]
name = "cx_*"
input_pct = [0.0, 54.0]
output_pct = [0.0, 54.0]

[[timing.port]]
name = "cfg_*"
input_pct = [0.0, 54.0]

[[timing.port]]
name = "sts_*"
input_pct = [0.0, 54.0]
output_pct = [0.0, 54.0]

[[timing.port]]
name = "bist_*"
input_pct = [0.0, 54.0]
output_pct = [0.0, 54.0]

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 54.0]
output_pct = [0.0, 54.0]

[[timing.port]]
name = "core_rst_n"
input_pct = [0.0, 54.0]

# The SRAM's views (make kit): the kit's typical view with its internal power set to zero, so
# that power counts each SRAM once, at the 2.0 mW of the limits, and slow and fast views derived
# from it by scripts/sram_corner_views.py with the kit's own flip-flops' SS/TT and FF/TT ratios
# (Nene-WSS design plan, section SRAM corner views). The derived views are estimates.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$build/kit/fakeregfile_128x64_SS.lib", typical = "$build/kit/fakeregfile_128x64_TT.lib", fast = "$build/kit/fakeregfile_128x64_FF.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops replace the DFFHQN flops after the floorplan, and four chains ordered by placement are stitched after global placement; each scan_out is driven by its chain's last flop in place of the RTL's constant 0"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "The partition takes its core reset already synchronized from the top, so it has no reset bypass for test_mode to select; the port is kept so that every partition has the same test ports as the top's scan plan"

[[allow]]
what = "constant_output"
names = ["stl_bout_tag[24]"]
reason = "The top bit of the tag's 6-bit window index, which stays 0 while the reorder window has 24 entries; the tag keeps the width for windows of up to 48 entries"

[[coverage.exclude]]
module = "wss_steal_request"
text = ["end else if (timer != '1) begin"]
reason = "the steal timer saturates only after 2^32 - 1 cycles of one steal, which no run can reach"
