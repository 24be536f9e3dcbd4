include = "signoff/luma_fusion.limits.toml"
design = "design.json"

# about 190,000 cells and 41,000 flops: every tool gets five times its usual time
patience = 5

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/luma_fusion_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/luma_fusion_shift.sdc"]

[[extra_bench]]
top = "luma_fusion_cases_tb"
files = ["tb/luma_fusion_cases_tb.sv"]
plusargs = ["+test=pair_reset", "+test=tag_reset", "+test=tag_mismatch", "+test=core_edges", "+test=apb_edges",
            "+test=drain_commits", "+test=filter_rate", "+test=tag_half", "+test=status_reset",
            "+test=tall_stripe", "+test=commit_held", "+test=core_reset_drain", "+test=both_resets",
            "+test=content_rate"]

[[macro]]
name = "fakeram7_256x256"
model = ["$FLOW_HOME/platforms/asap7/verilog/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v"]

# bits that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
         "mono_tdata[26]", "mono_tdata[27]", "mono_tdata[28]", "mono_tdata[29]", "mono_tdata[30]", "mono_tdata[31]",
         "color_tdata[26]", "color_tdata[27]", "color_tdata[28]", "color_tdata[29]", "color_tdata[30]", "color_tdata[31]"]
reason = "the APB address is a word address with bits 1:0 ignored, no register has bits above 23, and input beats carry their pixels in bits 25:16 and 9:0 with bits 31:26 ignored (interface, sections Ports, Beat packing and Registers)"

[[allow]]
what = "constant_output"
names = ["fused_tdata[10]", "fused_tdata[11]", "fused_tdata[12]", "fused_tdata[13]", "fused_tdata[14]", "fused_tdata[15]",
         "fused_tdata[26]", "fused_tdata[27]", "fused_tdata[28]", "fused_tdata[29]", "fused_tdata[30]", "fused_tdata[31]",
         "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "the output stream drives bits 15:10 and 31:26 of every beat as 0, and registers read 0 above bit 23 (interface, sections Beat packing and Registers)"

# the gain converters' exponent is the log's integer part sign-extended by four bits, so exponent_q[9:6]
# load the same bit as exponent_q[5], and the top bits of shift_q, loaded from them, are equal as well
[[retimed]]
registers = ["u_pixel_core.u_filter.g_lane*.u_gain.exponent_q*", "u_pixel_core.u_filter.g_lane*.u_gain.shift_q*"]
reason = "synthesis merges the sign-extension bits of each gain converter's exponent and shift registers into one flip-flop"

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted after synthesis, and the scan ports are tied off in the RTL"

# resets: each pin is sampled by a two-stage synchronizer of its own domain, for its fall as well as its rise
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "outside reset pins, each into the sync_cell of its reset_sync, whose output alone drives the port gates and the reset tree; apb_rst_n also into a reset_sync on core_clk, whose output only sets the core's settings clear while the core is in reset"

# settings and status cross in four-phase handshakes; the core sees the APB logic's reset by a level
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs/u_settings_crossing/request", "u_apb_regs/u_settings_crossing/acknowledge",
        "u_apb_regs/u_status_crossing/request", "u_apb_regs/u_status_crossing/acknowledge",
        "regs_apb_rst"]
reason = "request and acknowledge of the two handshakes, and the APB reset leaf that ends the core's settings clear, each into a sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs/outgoing", "u_apb_regs/status_word"]
reason = "each word loads only while its handshake is idle, so it holds while its request is high and is captured when the synchronized request arrives; a reset of the source drops the request, after which the target can capture for three of its cycles, and the word does not load again before then: the status word is held through a core reset and 31 core cycles after it, and the settings word loads only on a commit after the APB reset, which lasts at least 8 apb_clk cycles (interface, section Resets)"
