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
            "+test=tall_stripe", "+test=commit_held"]

[[macro]]
name = "fakeram7_256x256"
model = ["$FLOW_HOME/platforms/asap7/verilog/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v"]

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
reason = "outside reset pins, each into the sync_cell of its reset_sync, whose output alone drives the port gates and the reset tree"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "scan mode replaces the synchronizer outputs by the reset pins, which the tester drives"

# settings and status cross in four-phase handshakes; the core asks for a settings copy by a level
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs/u_settings_crossing/request", "u_apb_regs/u_settings_crossing/acknowledge",
        "u_apb_regs/u_status_crossing/request", "u_apb_regs/u_status_crossing/acknowledge",
        "u_apb_regs/settings_wanted"]
reason = "request and acknowledge of the two handshakes, and the core's request for the committed settings, each into a sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs/outgoing", "u_apb_regs/status_word"]
reason = "words held while their request is high, captured when the synchronized request arrives"
