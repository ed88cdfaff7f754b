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
gds = "build/views/pfp_part.gds"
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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are not decoded"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
         "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register has a field above bit 24 (FRAME_ROWS in the control register)"

[[allow]]
what = "constant_output"
names = ["apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "no register has a field in these bits, and the ID word reads 0 in them"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_settings_xfer.commit_req", "u_settings_xfer.commit_ack",
        "u_status_xfer.status_req", "u_status_xfer.status_ack"]
reason = "request and acknowledge levels of the settings and status handshakes, each into a two-flop pfp_sync"

[[crossing]]
scheme = "qualified"
from = ["u_settings_xfer.commit_xfer_*"]
reason = "staged settings, held from the commit until the acknowledge returns; the core copy is clocked through a gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_xfer.status_clear"]
reason = "clear mask, held while the status request is open; the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_xfer.status_snapshot_*"]
reason = "status snapshot, held from its capture until the next request; the register port copies it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through pfp_reset_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in shift the reset pins drive the registers directly and the tester holds them steady"
