include = "signoff/pfp_top.limits.toml"
design = "build/grade/design_1050.json"
patience = 6

# The speed grade's top (make grade-top) judged at release 1.1's period and
# limits. The functional constraints are the grade's with the period
# changed (make grade-sources), and the shift constraints release 1.1's,
# which differ from the grade's in the period alone.
[files]
synth = "build/grade/flow_top/results/asap7/pfp_top/base/1_2_yosys.v"
odb = "build/grade/flow_top/results/asap7/pfp_top/base/6_final.odb"
gds = "build/grade/flow_top/results/asap7/pfp_top/base/6_final.gds"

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
name = "pfp_part"
lef = "build/grade/views/pfp_part.lef"
gds = "build/grade/views/pfp_part.gds"
lib = { slow = "build/grade/views/pfp_part_slow.lib", fast = "build/grade/views/pfp_part_fast.lib", typical = "build/grade/views/pfp_part_typical.lib" }
report = "build/signoff/pfp_part_1050/report.json"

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
sdc = ["build/grade/sdc_1050/pfp_top.sdc"]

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
reason = "staged settings, held from the commit until the acknowledge returns and through a register reset; the core copy is clocked through a gate enabled by the synchronized request at the end of its wait"

[[crossing]]
scheme = "qualified"
from = ["u_status_xfer.status_clear"]
reason = "clear mask, held while the status request is open and through a register reset; the core takes it on the synchronized request"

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

# POWER
# Bump feed points, three on each M9 strap under a bump pad, written by
# make -C flow/pfp_top power_sources from the floorplan.
[power]
sources.VDD = [
  ["M9", 15.080, 11.860],
  ["M9", 15.080, 15.820],
  ["M9", 15.080, 19.780],
  ["M9", 7.080, 11.860],
  ["M9", 7.080, 15.820],
  ["M9", 7.080, 19.780],
  ["M9", 55.080, 11.860],
  ["M9", 55.080, 15.820],
  ["M9", 55.080, 19.780],
  ["M9", 47.080, 11.860],
  ["M9", 47.080, 15.820],
  ["M9", 47.080, 19.780],
  ["M9", 95.080, 11.860],
  ["M9", 95.080, 15.820],
  ["M9", 95.080, 19.780],
  ["M9", 87.080, 11.860],
  ["M9", 87.080, 15.820],
  ["M9", 87.080, 19.780],
  ["M9", 215.080, 11.860],
  ["M9", 215.080, 15.820],
  ["M9", 215.080, 19.780],
  ["M9", 207.080, 11.860],
  ["M9", 207.080, 15.820],
  ["M9", 207.080, 19.780],
  ["M9", 255.080, 11.860],
  ["M9", 255.080, 15.820],
  ["M9", 255.080, 19.780],
  ["M9", 247.080, 11.860],
  ["M9", 247.080, 15.820],
  ["M9", 247.080, 19.780],
  ["M9", 295.080, 11.860],
  ["M9", 295.080, 15.820],
  ["M9", 295.080, 19.780],
  ["M9", 287.080, 11.860],
  ["M9", 287.080, 15.820],
  ["M9", 287.080, 19.780],
  ["M9", 335.080, 11.860],
  ["M9", 335.080, 15.820],
  ["M9", 335.080, 19.780],
  ["M9", 327.080, 11.860],
  ["M9", 327.080, 15.820],
  ["M9", 327.080, 19.780],
  ["M9", 375.080, 11.860],
  ["M9", 375.080, 15.820],
  ["M9", 375.080, 19.780],
  ["M9", 367.080, 11.860],
  ["M9", 367.080, 15.820],
  ["M9", 367.080, 19.780],
  ["M9", 415.080, 11.860],
  ["M9", 415.080, 15.820],
  ["M9", 415.080, 19.780],
  ["M9", 407.080, 11.860],
  ["M9", 407.080, 15.820],
  ["M9", 407.080, 19.780],
  ["M9", 455.080, 11.860],
  ["M9", 455.080, 15.820],
  ["M9", 455.080, 19.780],
  ["M9", 447.080, 11.860],
  ["M9", 447.080, 15.820],
  ["M9", 447.080, 19.780],
  ["M9", 495.080, 11.860],
  ["M9", 495.080, 15.820],
  ["M9", 495.080, 19.780],
  ["M9", 487.080, 11.860],
  ["M9", 487.080, 15.820],
  ["M9", 487.080, 19.780],
  ["M9", 15.080, 51.860],
  ["M9", 15.080, 55.820],
  ["M9", 15.080, 59.780],
  ["M9", 7.080, 51.860],
  ["M9", 7.080, 55.820],
  ["M9", 7.080, 59.780],
  ["M9", 55.080, 51.860],
  ["M9", 55.080, 55.820],
  ["M9", 55.080, 59.780],
  ["M9", 47.080, 51.860],
  ["M9", 47.080, 55.820],
  ["M9", 47.080, 59.780],
  ["M9", 95.080, 51.860],
  ["M9", 95.080, 55.820],
  ["M9", 95.080, 59.780],
  ["M9", 87.080, 51.860],
  ["M9", 87.080, 55.820],
  ["M9", 87.080, 59.780],
  ["M9", 215.080, 51.860],
  ["M9", 215.080, 55.820],
  ["M9", 215.080, 59.780],
  ["M9", 207.080, 51.860],
  ["M9", 207.080, 55.820],
  ["M9", 207.080, 59.780],
  ["M9", 255.080, 51.860],
  ["M9", 255.080, 55.820],
  ["M9", 255.080, 59.780],
  ["M9", 247.080, 51.860],
  ["M9", 247.080, 55.820],
  ["M9", 247.080, 59.780],
  ["M9", 295.080, 51.860],
  ["M9", 295.080, 55.820],
  ["M9", 295.080, 59.780],
  ["M9", 287.080, 51.860],
  ["M9", 287.080, 55.820],
  ["M9", 287.080, 59.780],
  ["M9", 335.080, 51.860],
  ["M9", 335.080, 55.820],
  ["M9", 335.080, 59.780],
  ["M9", 327.080, 51.860],
  ["M9", 327.080, 55.820],
  ["M9", 327.080, 59.780],
  ["M9", 375.080, 51.860],
  ["M9", 375.080, 55.820],
  ["M9", 375.080, 59.780],
  ["M9", 367.080, 51.860],
  ["M9", 367.080, 55.820],
  ["M9", 367.080, 59.780],
  ["M9", 415.080, 51.860],
  ["M9", 415.080, 55.820],
  ["M9", 415.080, 59.780],
  ["M9", 407.080, 51.860],
  ["M9", 407.080, 55.820],
  ["M9", 407.080, 59.780],
  ["M9", 455.080, 51.860],
  ["M9", 455.080, 55.820],
  ["M9", 455.080, 59.780],
  ["M9", 447.080, 51.860],
  ["M9", 447.080, 55.820],
  ["M9", 447.080, 59.780],
  ["M9", 495.080, 51.860],
  ["M9", 495.080, 55.820],
  ["M9", 495.080, 59.780],
  ["M9", 487.080, 51.860],
  ["M9", 487.080, 55.820],
  ["M9", 487.080, 59.780],
  ["M9", 15.080, 91.860],
  ["M9", 15.080, 95.820],
  ["M9", 15.080, 99.780],
  ["M9", 7.080, 91.860],
  ["M9", 7.080, 95.820],
  ["M9", 7.080, 99.780],
  ["M9", 55.080, 91.860],
  ["M9", 55.080, 95.820],
  ["M9", 55.080, 99.780],
  ["M9", 47.080, 91.860],
  ["M9", 47.080, 95.820],
  ["M9", 47.080, 99.780],
  ["M9", 95.080, 91.860],
  ["M9", 95.080, 95.820],
  ["M9", 95.080, 99.780],
  ["M9", 87.080, 91.860],
  ["M9", 87.080, 95.820],
  ["M9", 87.080, 99.780],
  ["M9", 135.080, 91.860],
  ["M9", 135.080, 95.820],
  ["M9", 135.080, 99.780],
  ["M9", 127.080, 91.860],
  ["M9", 127.080, 95.820],
  ["M9", 127.080, 99.780],
  ["M9", 175.080, 91.860],
  ["M9", 175.080, 95.820],
  ["M9", 175.080, 99.780],
  ["M9", 167.080, 91.860],
  ["M9", 167.080, 95.820],
  ["M9", 167.080, 99.780],
  ["M9", 215.080, 91.860],
  ["M9", 215.080, 95.820],
  ["M9", 215.080, 99.780],
  ["M9", 207.080, 91.860],
  ["M9", 207.080, 95.820],
  ["M9", 207.080, 99.780],
  ["M9", 255.080, 91.860],
  ["M9", 255.080, 95.820],
  ["M9", 255.080, 99.780],
  ["M9", 247.080, 91.860],
  ["M9", 247.080, 95.820],
  ["M9", 247.080, 99.780],
  ["M9", 295.080, 91.860],
  ["M9", 295.080, 95.820],
  ["M9", 295.080, 99.780],
  ["M9", 287.080, 91.860],
  ["M9", 287.080, 95.820],
  ["M9", 287.080, 99.780],
  ["M9", 335.080, 91.860],
  ["M9", 335.080, 95.820],
  ["M9", 335.080, 99.780],
  ["M9", 327.080, 91.860],
  ["M9", 327.080, 95.820],
  ["M9", 327.080, 99.780],
  ["M9", 375.080, 91.860],
  ["M9", 375.080, 95.820],
  ["M9", 375.080, 99.780],
  ["M9", 367.080, 91.860],
  ["M9", 367.080, 95.820],
  ["M9", 367.080, 99.780],
  ["M9", 415.080, 91.860],
  ["M9", 415.080, 95.820],
  ["M9", 415.080, 99.780],
  ["M9", 407.080, 91.860],
  ["M9", 407.080, 95.820],
  ["M9", 407.080, 99.780],
  ["M9", 455.080, 91.860],
  ["M9", 455.080, 95.820],
  ["M9", 455.080, 99.780],
  ["M9", 447.080, 91.860],
  ["M9", 447.080, 95.820],
  ["M9", 447.080, 99.780],
  ["M9", 495.080, 91.860],
  ["M9", 495.080, 95.820],
  ["M9", 495.080, 99.780],
  ["M9", 487.080, 91.860],
  ["M9", 487.080, 95.820],
  ["M9", 487.080, 99.780],
  ["M9", 15.080, 131.860],
  ["M9", 15.080, 135.820],
  ["M9", 15.080, 139.780],
  ["M9", 7.080, 131.860],
  ["M9", 7.080, 135.820],
  ["M9", 7.080, 139.780],
  ["M9", 55.080, 131.860],
  ["M9", 55.080, 135.820],
  ["M9", 55.080, 139.780],
  ["M9", 47.080, 131.860],
  ["M9", 47.080, 135.820],
  ["M9", 47.080, 139.780],
  ["M9", 95.080, 131.860],
  ["M9", 95.080, 135.820],
  ["M9", 95.080, 139.780],
  ["M9", 87.080, 131.860],
  ["M9", 87.080, 135.820],
  ["M9", 87.080, 139.780],
  ["M9", 135.080, 131.860],
  ["M9", 135.080, 135.820],
  ["M9", 135.080, 139.780],
  ["M9", 127.080, 131.860],
  ["M9", 127.080, 135.820],
  ["M9", 127.080, 139.780],
  ["M9", 175.080, 131.860],
  ["M9", 175.080, 135.820],
  ["M9", 175.080, 139.780],
  ["M9", 167.080, 131.860],
  ["M9", 167.080, 135.820],
  ["M9", 167.080, 139.780],
  ["M9", 215.080, 131.860],
  ["M9", 215.080, 135.820],
  ["M9", 215.080, 139.780],
  ["M9", 207.080, 131.860],
  ["M9", 207.080, 135.820],
  ["M9", 207.080, 139.780],
  ["M9", 255.080, 131.860],
  ["M9", 255.080, 135.820],
  ["M9", 255.080, 139.780],
  ["M9", 247.080, 131.860],
  ["M9", 247.080, 135.820],
  ["M9", 247.080, 139.780],
  ["M9", 295.080, 131.860],
  ["M9", 295.080, 135.820],
  ["M9", 295.080, 139.780],
  ["M9", 287.080, 131.860],
  ["M9", 287.080, 135.820],
  ["M9", 287.080, 139.780],
  ["M9", 335.080, 131.860],
  ["M9", 335.080, 135.820],
  ["M9", 335.080, 139.780],
  ["M9", 327.080, 131.860],
  ["M9", 327.080, 135.820],
  ["M9", 327.080, 139.780],
  ["M9", 375.080, 131.860],
  ["M9", 375.080, 135.820],
  ["M9", 375.080, 139.780],
  ["M9", 367.080, 131.860],
  ["M9", 367.080, 135.820],
  ["M9", 367.080, 139.780],
  ["M9", 415.080, 131.860],
  ["M9", 415.080, 135.820],
  ["M9", 415.080, 139.780],
  ["M9", 407.080, 131.860],
  ["M9", 407.080, 135.820],
  ["M9", 407.080, 139.780],
  ["M9", 455.080, 131.860],
  ["M9", 455.080, 135.820],
  ["M9", 455.080, 139.780],
  ["M9", 447.080, 131.860],
  ["M9", 447.080, 135.820],
  ["M9", 447.080, 139.780],
  ["M9", 495.080, 131.860],
  ["M9", 495.080, 135.820],
  ["M9", 495.080, 139.780],
  ["M9", 487.080, 131.860],
  ["M9", 487.080, 135.820],
  ["M9", 487.080, 139.780],
  ["M9", 15.080, 171.860],
  ["M9", 15.080, 175.820],
  ["M9", 15.080, 179.780],
  ["M9", 7.080, 171.860],
  ["M9", 7.080, 175.820],
  ["M9", 7.080, 179.780],
  ["M9", 55.080, 171.860],
  ["M9", 55.080, 175.820],
  ["M9", 55.080, 179.780],
  ["M9", 47.080, 171.860],
  ["M9", 47.080, 175.820],
  ["M9", 47.080, 179.780],
  ["M9", 95.080, 171.860],
  ["M9", 95.080, 175.820],
  ["M9", 95.080, 179.780],
  ["M9", 87.080, 171.860],
  ["M9", 87.080, 175.820],
  ["M9", 87.080, 179.780],
  ["M9", 135.080, 171.860],
  ["M9", 135.080, 175.820],
  ["M9", 135.080, 179.780],
  ["M9", 127.080, 171.860],
  ["M9", 127.080, 175.820],
  ["M9", 127.080, 179.780],
  ["M9", 175.080, 171.860],
  ["M9", 175.080, 175.820],
  ["M9", 175.080, 179.780],
  ["M9", 167.080, 171.860],
  ["M9", 167.080, 175.820],
  ["M9", 167.080, 179.780],
  ["M9", 215.080, 171.860],
  ["M9", 215.080, 175.820],
  ["M9", 215.080, 179.780],
  ["M9", 207.080, 171.860],
  ["M9", 207.080, 175.820],
  ["M9", 207.080, 179.780],
  ["M9", 255.080, 171.860],
  ["M9", 255.080, 175.820],
  ["M9", 255.080, 179.780],
  ["M9", 247.080, 171.860],
  ["M9", 247.080, 175.820],
  ["M9", 247.080, 179.780],
  ["M9", 295.080, 171.860],
  ["M9", 295.080, 175.820],
  ["M9", 295.080, 179.780],
  ["M9", 287.080, 171.860],
  ["M9", 287.080, 175.820],
  ["M9", 287.080, 179.780],
  ["M9", 335.080, 171.860],
  ["M9", 335.080, 175.820],
  ["M9", 335.080, 179.780],
  ["M9", 327.080, 171.860],
  ["M9", 327.080, 175.820],
  ["M9", 327.080, 179.780],
  ["M9", 375.080, 171.860],
  ["M9", 375.080, 175.820],
  ["M9", 375.080, 179.780],
  ["M9", 367.080, 171.860],
  ["M9", 367.080, 175.820],
  ["M9", 367.080, 179.780],
  ["M9", 415.080, 171.860],
  ["M9", 415.080, 175.820],
  ["M9", 415.080, 179.780],
  ["M9", 407.080, 171.860],
  ["M9", 407.080, 175.820],
  ["M9", 407.080, 179.780],
  ["M9", 455.080, 171.860],
  ["M9", 455.080, 175.820],
  ["M9", 455.080, 179.780],
  ["M9", 447.080, 171.860],
  ["M9", 447.080, 175.820],
  ["M9", 447.080, 179.780],
  ["M9", 495.080, 171.860],
  ["M9", 495.080, 175.820],
  ["M9", 495.080, 179.780],
  ["M9", 487.080, 171.860],
  ["M9", 487.080, 175.820],
  ["M9", 487.080, 179.780],
  ["M9", 15.080, 211.860],
  ["M9", 15.080, 215.820],
  ["M9", 15.080, 219.780],
  ["M9", 7.080, 211.860],
  ["M9", 7.080, 215.820],
  ["M9", 7.080, 219.780],
  ["M9", 55.080, 211.860],
  ["M9", 55.080, 215.820],
  ["M9", 55.080, 219.780],
  ["M9", 47.080, 211.860],
  ["M9", 47.080, 215.820],
  ["M9", 47.080, 219.780],
  ["M9", 95.080, 211.860],
  ["M9", 95.080, 215.820],
  ["M9", 95.080, 219.780],
  ["M9", 87.080, 211.860],
  ["M9", 87.080, 215.820],
  ["M9", 87.080, 219.780],
  ["M9", 135.080, 211.860],
  ["M9", 135.080, 215.820],
  ["M9", 135.080, 219.780],
  ["M9", 127.080, 211.860],
  ["M9", 127.080, 215.820],
  ["M9", 127.080, 219.780],
  ["M9", 175.080, 211.860],
  ["M9", 175.080, 215.820],
  ["M9", 175.080, 219.780],
  ["M9", 167.080, 211.860],
  ["M9", 167.080, 215.820],
  ["M9", 167.080, 219.780],
  ["M9", 215.080, 211.860],
  ["M9", 215.080, 215.820],
  ["M9", 215.080, 219.780],
  ["M9", 207.080, 211.860],
  ["M9", 207.080, 215.820],
  ["M9", 207.080, 219.780],
  ["M9", 255.080, 211.860],
  ["M9", 255.080, 215.820],
  ["M9", 255.080, 219.780],
  ["M9", 247.080, 211.860],
  ["M9", 247.080, 215.820],
  ["M9", 247.080, 219.780],
  ["M9", 295.080, 211.860],
  ["M9", 295.080, 215.820],
  ["M9", 295.080, 219.780],
  ["M9", 287.080, 211.860],
  ["M9", 287.080, 215.820],
  ["M9", 287.080, 219.780],
  ["M9", 335.080, 211.860],
  ["M9", 335.080, 215.820],
  ["M9", 335.080, 219.780],
  ["M9", 327.080, 211.860],
  ["M9", 327.080, 215.820],
  ["M9", 327.080, 219.780],
  ["M9", 375.080, 211.860],
  ["M9", 375.080, 215.820],
  ["M9", 375.080, 219.780],
  ["M9", 367.080, 211.860],
  ["M9", 367.080, 215.820],
  ["M9", 367.080, 219.780],
  ["M9", 415.080, 211.860],
  ["M9", 415.080, 215.820],
  ["M9", 415.080, 219.780],
  ["M9", 407.080, 211.860],
  ["M9", 407.080, 215.820],
  ["M9", 407.080, 219.780],
  ["M9", 455.080, 211.860],
  ["M9", 455.080, 215.820],
  ["M9", 455.080, 219.780],
  ["M9", 447.080, 211.860],
  ["M9", 447.080, 215.820],
  ["M9", 447.080, 219.780],
  ["M9", 495.080, 211.860],
  ["M9", 495.080, 215.820],
  ["M9", 495.080, 219.780],
  ["M9", 487.080, 211.860],
  ["M9", 487.080, 215.820],
  ["M9", 487.080, 219.780],
]
sources.VSS = [
  ["M9", 35.080, 31.860],
  ["M9", 35.080, 35.820],
  ["M9", 35.080, 39.780],
  ["M9", 27.080, 31.860],
  ["M9", 27.080, 35.820],
  ["M9", 27.080, 39.780],
  ["M9", 75.080, 31.860],
  ["M9", 75.080, 35.820],
  ["M9", 75.080, 39.780],
  ["M9", 67.080, 31.860],
  ["M9", 67.080, 35.820],
  ["M9", 67.080, 39.780],
  ["M9", 235.080, 31.860],
  ["M9", 235.080, 35.820],
  ["M9", 235.080, 39.780],
  ["M9", 227.080, 31.860],
  ["M9", 227.080, 35.820],
  ["M9", 227.080, 39.780],
  ["M9", 275.080, 31.860],
  ["M9", 275.080, 35.820],
  ["M9", 275.080, 39.780],
  ["M9", 267.080, 31.860],
  ["M9", 267.080, 35.820],
  ["M9", 267.080, 39.780],
  ["M9", 315.080, 31.860],
  ["M9", 315.080, 35.820],
  ["M9", 315.080, 39.780],
  ["M9", 307.080, 31.860],
  ["M9", 307.080, 35.820],
  ["M9", 307.080, 39.780],
  ["M9", 355.080, 31.860],
  ["M9", 355.080, 35.820],
  ["M9", 355.080, 39.780],
  ["M9", 347.080, 31.860],
  ["M9", 347.080, 35.820],
  ["M9", 347.080, 39.780],
  ["M9", 395.080, 31.860],
  ["M9", 395.080, 35.820],
  ["M9", 395.080, 39.780],
  ["M9", 387.080, 31.860],
  ["M9", 387.080, 35.820],
  ["M9", 387.080, 39.780],
  ["M9", 435.080, 31.860],
  ["M9", 435.080, 35.820],
  ["M9", 435.080, 39.780],
  ["M9", 427.080, 31.860],
  ["M9", 427.080, 35.820],
  ["M9", 427.080, 39.780],
  ["M9", 475.080, 31.860],
  ["M9", 475.080, 35.820],
  ["M9", 475.080, 39.780],
  ["M9", 467.080, 31.860],
  ["M9", 467.080, 35.820],
  ["M9", 467.080, 39.780],
  ["M9", 35.080, 71.860],
  ["M9", 35.080, 75.820],
  ["M9", 35.080, 79.780],
  ["M9", 27.080, 71.860],
  ["M9", 27.080, 75.820],
  ["M9", 27.080, 79.780],
  ["M9", 75.080, 71.860],
  ["M9", 75.080, 75.820],
  ["M9", 75.080, 79.780],
  ["M9", 67.080, 71.860],
  ["M9", 67.080, 75.820],
  ["M9", 67.080, 79.780],
  ["M9", 115.080, 71.860],
  ["M9", 115.080, 75.820],
  ["M9", 115.080, 79.780],
  ["M9", 107.080, 71.860],
  ["M9", 107.080, 75.820],
  ["M9", 107.080, 79.780],
  ["M9", 155.080, 71.860],
  ["M9", 155.080, 75.820],
  ["M9", 155.080, 79.780],
  ["M9", 147.080, 71.860],
  ["M9", 147.080, 75.820],
  ["M9", 147.080, 79.780],
  ["M9", 195.080, 71.860],
  ["M9", 195.080, 75.820],
  ["M9", 195.080, 79.780],
  ["M9", 187.080, 71.860],
  ["M9", 187.080, 75.820],
  ["M9", 187.080, 79.780],
  ["M9", 235.080, 71.860],
  ["M9", 235.080, 75.820],
  ["M9", 235.080, 79.780],
  ["M9", 227.080, 71.860],
  ["M9", 227.080, 75.820],
  ["M9", 227.080, 79.780],
  ["M9", 275.080, 71.860],
  ["M9", 275.080, 75.820],
  ["M9", 275.080, 79.780],
  ["M9", 267.080, 71.860],
  ["M9", 267.080, 75.820],
  ["M9", 267.080, 79.780],
  ["M9", 315.080, 71.860],
  ["M9", 315.080, 75.820],
  ["M9", 315.080, 79.780],
  ["M9", 307.080, 71.860],
  ["M9", 307.080, 75.820],
  ["M9", 307.080, 79.780],
  ["M9", 355.080, 71.860],
  ["M9", 355.080, 75.820],
  ["M9", 355.080, 79.780],
  ["M9", 347.080, 71.860],
  ["M9", 347.080, 75.820],
  ["M9", 347.080, 79.780],
  ["M9", 395.080, 71.860],
  ["M9", 395.080, 75.820],
  ["M9", 395.080, 79.780],
  ["M9", 387.080, 71.860],
  ["M9", 387.080, 75.820],
  ["M9", 387.080, 79.780],
  ["M9", 435.080, 71.860],
  ["M9", 435.080, 75.820],
  ["M9", 435.080, 79.780],
  ["M9", 427.080, 71.860],
  ["M9", 427.080, 75.820],
  ["M9", 427.080, 79.780],
  ["M9", 475.080, 71.860],
  ["M9", 475.080, 75.820],
  ["M9", 475.080, 79.780],
  ["M9", 467.080, 71.860],
  ["M9", 467.080, 75.820],
  ["M9", 467.080, 79.780],
  ["M9", 35.080, 111.860],
  ["M9", 35.080, 115.820],
  ["M9", 35.080, 119.780],
  ["M9", 27.080, 111.860],
  ["M9", 27.080, 115.820],
  ["M9", 27.080, 119.780],
  ["M9", 75.080, 111.860],
  ["M9", 75.080, 115.820],
  ["M9", 75.080, 119.780],
  ["M9", 67.080, 111.860],
  ["M9", 67.080, 115.820],
  ["M9", 67.080, 119.780],
  ["M9", 115.080, 111.860],
  ["M9", 115.080, 115.820],
  ["M9", 115.080, 119.780],
  ["M9", 107.080, 111.860],
  ["M9", 107.080, 115.820],
  ["M9", 107.080, 119.780],
  ["M9", 155.080, 111.860],
  ["M9", 155.080, 115.820],
  ["M9", 155.080, 119.780],
  ["M9", 147.080, 111.860],
  ["M9", 147.080, 115.820],
  ["M9", 147.080, 119.780],
  ["M9", 195.080, 111.860],
  ["M9", 195.080, 115.820],
  ["M9", 195.080, 119.780],
  ["M9", 187.080, 111.860],
  ["M9", 187.080, 115.820],
  ["M9", 187.080, 119.780],
  ["M9", 235.080, 111.860],
  ["M9", 235.080, 115.820],
  ["M9", 235.080, 119.780],
  ["M9", 227.080, 111.860],
  ["M9", 227.080, 115.820],
  ["M9", 227.080, 119.780],
  ["M9", 275.080, 111.860],
  ["M9", 275.080, 115.820],
  ["M9", 275.080, 119.780],
  ["M9", 267.080, 111.860],
  ["M9", 267.080, 115.820],
  ["M9", 267.080, 119.780],
  ["M9", 315.080, 111.860],
  ["M9", 315.080, 115.820],
  ["M9", 315.080, 119.780],
  ["M9", 307.080, 111.860],
  ["M9", 307.080, 115.820],
  ["M9", 307.080, 119.780],
  ["M9", 355.080, 111.860],
  ["M9", 355.080, 115.820],
  ["M9", 355.080, 119.780],
  ["M9", 347.080, 111.860],
  ["M9", 347.080, 115.820],
  ["M9", 347.080, 119.780],
  ["M9", 395.080, 111.860],
  ["M9", 395.080, 115.820],
  ["M9", 395.080, 119.780],
  ["M9", 387.080, 111.860],
  ["M9", 387.080, 115.820],
  ["M9", 387.080, 119.780],
  ["M9", 435.080, 111.860],
  ["M9", 435.080, 115.820],
  ["M9", 435.080, 119.780],
  ["M9", 427.080, 111.860],
  ["M9", 427.080, 115.820],
  ["M9", 427.080, 119.780],
  ["M9", 475.080, 111.860],
  ["M9", 475.080, 115.820],
  ["M9", 475.080, 119.780],
  ["M9", 467.080, 111.860],
  ["M9", 467.080, 115.820],
  ["M9", 467.080, 119.780],
  ["M9", 35.080, 151.860],
  ["M9", 35.080, 155.820],
  ["M9", 35.080, 159.780],
  ["M9", 27.080, 151.860],
  ["M9", 27.080, 155.820],
  ["M9", 27.080, 159.780],
  ["M9", 75.080, 151.860],
  ["M9", 75.080, 155.820],
  ["M9", 75.080, 159.780],
  ["M9", 67.080, 151.860],
  ["M9", 67.080, 155.820],
  ["M9", 67.080, 159.780],
  ["M9", 115.080, 151.860],
  ["M9", 115.080, 155.820],
  ["M9", 115.080, 159.780],
  ["M9", 107.080, 151.860],
  ["M9", 107.080, 155.820],
  ["M9", 107.080, 159.780],
  ["M9", 155.080, 151.860],
  ["M9", 155.080, 155.820],
  ["M9", 155.080, 159.780],
  ["M9", 147.080, 151.860],
  ["M9", 147.080, 155.820],
  ["M9", 147.080, 159.780],
  ["M9", 195.080, 151.860],
  ["M9", 195.080, 155.820],
  ["M9", 195.080, 159.780],
  ["M9", 187.080, 151.860],
  ["M9", 187.080, 155.820],
  ["M9", 187.080, 159.780],
  ["M9", 235.080, 151.860],
  ["M9", 235.080, 155.820],
  ["M9", 235.080, 159.780],
  ["M9", 227.080, 151.860],
  ["M9", 227.080, 155.820],
  ["M9", 227.080, 159.780],
  ["M9", 275.080, 151.860],
  ["M9", 275.080, 155.820],
  ["M9", 275.080, 159.780],
  ["M9", 267.080, 151.860],
  ["M9", 267.080, 155.820],
  ["M9", 267.080, 159.780],
  ["M9", 315.080, 151.860],
  ["M9", 315.080, 155.820],
  ["M9", 315.080, 159.780],
  ["M9", 307.080, 151.860],
  ["M9", 307.080, 155.820],
  ["M9", 307.080, 159.780],
  ["M9", 355.080, 151.860],
  ["M9", 355.080, 155.820],
  ["M9", 355.080, 159.780],
  ["M9", 347.080, 151.860],
  ["M9", 347.080, 155.820],
  ["M9", 347.080, 159.780],
  ["M9", 395.080, 151.860],
  ["M9", 395.080, 155.820],
  ["M9", 395.080, 159.780],
  ["M9", 387.080, 151.860],
  ["M9", 387.080, 155.820],
  ["M9", 387.080, 159.780],
  ["M9", 435.080, 151.860],
  ["M9", 435.080, 155.820],
  ["M9", 435.080, 159.780],
  ["M9", 427.080, 151.860],
  ["M9", 427.080, 155.820],
  ["M9", 427.080, 159.780],
  ["M9", 475.080, 151.860],
  ["M9", 475.080, 155.820],
  ["M9", 475.080, 159.780],
  ["M9", 467.080, 151.860],
  ["M9", 467.080, 155.820],
  ["M9", 467.080, 159.780],
  ["M9", 35.080, 191.860],
  ["M9", 35.080, 195.820],
  ["M9", 35.080, 199.780],
  ["M9", 27.080, 191.860],
  ["M9", 27.080, 195.820],
  ["M9", 27.080, 199.780],
  ["M9", 75.080, 191.860],
  ["M9", 75.080, 195.820],
  ["M9", 75.080, 199.780],
  ["M9", 67.080, 191.860],
  ["M9", 67.080, 195.820],
  ["M9", 67.080, 199.780],
  ["M9", 115.080, 191.860],
  ["M9", 115.080, 195.820],
  ["M9", 115.080, 199.780],
  ["M9", 107.080, 191.860],
  ["M9", 107.080, 195.820],
  ["M9", 107.080, 199.780],
  ["M9", 155.080, 191.860],
  ["M9", 155.080, 195.820],
  ["M9", 155.080, 199.780],
  ["M9", 147.080, 191.860],
  ["M9", 147.080, 195.820],
  ["M9", 147.080, 199.780],
  ["M9", 195.080, 191.860],
  ["M9", 195.080, 195.820],
  ["M9", 195.080, 199.780],
  ["M9", 187.080, 191.860],
  ["M9", 187.080, 195.820],
  ["M9", 187.080, 199.780],
  ["M9", 235.080, 191.860],
  ["M9", 235.080, 195.820],
  ["M9", 235.080, 199.780],
  ["M9", 227.080, 191.860],
  ["M9", 227.080, 195.820],
  ["M9", 227.080, 199.780],
  ["M9", 275.080, 191.860],
  ["M9", 275.080, 195.820],
  ["M9", 275.080, 199.780],
  ["M9", 267.080, 191.860],
  ["M9", 267.080, 195.820],
  ["M9", 267.080, 199.780],
  ["M9", 315.080, 191.860],
  ["M9", 315.080, 195.820],
  ["M9", 315.080, 199.780],
  ["M9", 307.080, 191.860],
  ["M9", 307.080, 195.820],
  ["M9", 307.080, 199.780],
  ["M9", 355.080, 191.860],
  ["M9", 355.080, 195.820],
  ["M9", 355.080, 199.780],
  ["M9", 347.080, 191.860],
  ["M9", 347.080, 195.820],
  ["M9", 347.080, 199.780],
  ["M9", 395.080, 191.860],
  ["M9", 395.080, 195.820],
  ["M9", 395.080, 199.780],
  ["M9", 387.080, 191.860],
  ["M9", 387.080, 195.820],
  ["M9", 387.080, 199.780],
  ["M9", 435.080, 191.860],
  ["M9", 435.080, 195.820],
  ["M9", 435.080, 199.780],
  ["M9", 427.080, 191.860],
  ["M9", 427.080, 195.820],
  ["M9", 427.080, 199.780],
  ["M9", 475.080, 191.860],
  ["M9", 475.080, 195.820],
  ["M9", 475.080, 199.780],
  ["M9", 467.080, 191.860],
  ["M9", 467.080, 195.820],
  ["M9", 467.080, 199.780],
  ["M9", 35.080, 231.860],
  ["M9", 35.080, 235.820],
  ["M9", 35.080, 239.780],
  ["M9", 27.080, 231.860],
  ["M9", 27.080, 235.820],
  ["M9", 27.080, 239.780],
  ["M9", 75.080, 231.860],
  ["M9", 75.080, 235.820],
  ["M9", 75.080, 239.780],
  ["M9", 67.080, 231.860],
  ["M9", 67.080, 235.820],
  ["M9", 67.080, 239.780],
  ["M9", 115.080, 231.860],
  ["M9", 115.080, 235.820],
  ["M9", 115.080, 239.780],
  ["M9", 107.080, 231.860],
  ["M9", 107.080, 235.820],
  ["M9", 107.080, 239.780],
  ["M9", 155.080, 231.860],
  ["M9", 155.080, 235.820],
  ["M9", 155.080, 239.780],
  ["M9", 147.080, 231.860],
  ["M9", 147.080, 235.820],
  ["M9", 147.080, 239.780],
  ["M9", 195.080, 231.860],
  ["M9", 195.080, 235.820],
  ["M9", 195.080, 239.780],
  ["M9", 187.080, 231.860],
  ["M9", 187.080, 235.820],
  ["M9", 187.080, 239.780],
  ["M9", 235.080, 231.860],
  ["M9", 235.080, 235.820],
  ["M9", 235.080, 239.780],
  ["M9", 227.080, 231.860],
  ["M9", 227.080, 235.820],
  ["M9", 227.080, 239.780],
  ["M9", 275.080, 231.860],
  ["M9", 275.080, 235.820],
  ["M9", 275.080, 239.780],
  ["M9", 267.080, 231.860],
  ["M9", 267.080, 235.820],
  ["M9", 267.080, 239.780],
  ["M9", 315.080, 231.860],
  ["M9", 315.080, 235.820],
  ["M9", 315.080, 239.780],
  ["M9", 307.080, 231.860],
  ["M9", 307.080, 235.820],
  ["M9", 307.080, 239.780],
  ["M9", 355.080, 231.860],
  ["M9", 355.080, 235.820],
  ["M9", 355.080, 239.780],
  ["M9", 347.080, 231.860],
  ["M9", 347.080, 235.820],
  ["M9", 347.080, 239.780],
  ["M9", 395.080, 231.860],
  ["M9", 395.080, 235.820],
  ["M9", 395.080, 239.780],
  ["M9", 387.080, 231.860],
  ["M9", 387.080, 235.820],
  ["M9", 387.080, 239.780],
  ["M9", 435.080, 231.860],
  ["M9", 435.080, 235.820],
  ["M9", 435.080, 239.780],
  ["M9", 427.080, 231.860],
  ["M9", 427.080, 235.820],
  ["M9", 427.080, 239.780],
  ["M9", 475.080, 231.860],
  ["M9", 475.080, 235.820],
  ["M9", 475.080, 239.780],
  ["M9", 467.080, 231.860],
  ["M9", 467.080, 235.820],
  ["M9", 467.080, 239.780],
]
