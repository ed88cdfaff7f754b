include = "signoff/pfp_top.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/flow_top/results/asap7/pfp_top/base/1_2_yosys.v"
odb = "build/flow_top/results/asap7/pfp_top/base/6_final.odb"
gds = "build/flow_top/results/asap7/pfp_top/base/6_final.gds"

[[macro]]
name = "pfp_part"
lef = "build/views/pfp_part.lef"
gds = "build/flow_part/results/asap7/pfp_part/base/6_final.gds"
lib = { slow = "build/views/pfp_part_slow.lib", fast = "build/views/pfp_part_fast.lib", typical = "build/views/pfp_part_typical.lib" }
report = "build/signoff/pfp_part/report.json"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sram_models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sram_models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sram_models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["flow/pfp_top/constraints/pfp_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/pfp_top/constraints/pfp_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Scan ports carry no functional data. In func they are timed against
# core_clk at a fifth of its period, so that every endpoint stays constrained.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.19]
output_ns = [0.0, 0.19]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
