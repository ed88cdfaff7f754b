include = "signoff/pfp_part.limits.toml"
design = "build/grade/pfp_part_1050.json"
patience = 4

# The speed grade's partition (make grade-part) judged at release 1.1's
# period and limits, with release 1.1's constraints, which differ from the
# grade's in the period alone.
[files]
synth = "build/grade/flow_part/results/asap7/pfp_part/base/1_2_yosys.v"
odb = "build/grade/flow_part/results/asap7/pfp_part/base/6_final.odb"
gds = "build/grade/flow_part/results/asap7/pfp_part/base/6_final.gds"

# CORNERS
# The grade is built on the updated kit, which raises wire capacitance, so
# every corner is extracted with the scaled rules that make kit-update writes.
[[corner]]
name = "SS"
role = "slow"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/kit_update/rcx_patterns.rules"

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
sdc = ["flow/pfp_part/constraints.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/pfp_part/constraints.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# Port budgets of the partition: 55% of the period outside it in func
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.524]
output_ns = [0.0, 0.524]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[allow]]
what = "constant_output"
names = ["sts_held[2]"]
reason = "with two baseline units at most two segments end in one clock, so the top bit of the held count is always 0; the port keeps three bits for four units"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's reset is synchronous and its scan flops need no bypass, so test_mode has no load inside it; the port keeps the test interface the same at both levels"

# MUTANTS
# The top never fills a row buffer and never runs on the reset settings, so
# a bench of the partition alone covers both.
[[extra_bench]]
top = "pfp_part_tb"
files = ["tb/pfp_part_tb.sv"]
plusargs = ["+test=part"]
