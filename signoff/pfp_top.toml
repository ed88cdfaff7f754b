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

# POWER
# Bump feed points, three on each M9 strap under a bump pad, written by
# make -C flow/pfp_top power_sources from the floorplan.
[power]
sources.VDD = [
  ["M9", 7.080, 9.060],
  ["M9", 7.080, 13.020],
  ["M9", 47.080, 9.060],
  ["M9", 47.080, 13.020],
  ["M9", 87.080, 9.060],
  ["M9", 87.080, 13.020],
  ["M9", 247.080, 9.060],
  ["M9", 247.080, 13.020],
  ["M9", 287.080, 9.060],
  ["M9", 287.080, 13.020],
  ["M9", 327.080, 9.060],
  ["M9", 327.080, 13.020],
  ["M9", 367.080, 9.060],
  ["M9", 367.080, 13.020],
  ["M9", 407.080, 9.060],
  ["M9", 407.080, 13.020],
  ["M9", 447.080, 9.060],
  ["M9", 447.080, 13.020],
  ["M9", 487.080, 9.060],
  ["M9", 487.080, 13.020],
  ["M9", 7.080, 45.100],
  ["M9", 7.080, 49.060],
  ["M9", 7.080, 53.020],
  ["M9", 47.080, 45.100],
  ["M9", 47.080, 49.060],
  ["M9", 47.080, 53.020],
  ["M9", 87.080, 45.100],
  ["M9", 87.080, 49.060],
  ["M9", 87.080, 53.020],
  ["M9", 247.080, 45.100],
  ["M9", 247.080, 49.060],
  ["M9", 247.080, 53.020],
  ["M9", 287.080, 45.100],
  ["M9", 287.080, 49.060],
  ["M9", 287.080, 53.020],
  ["M9", 327.080, 45.100],
  ["M9", 327.080, 49.060],
  ["M9", 327.080, 53.020],
  ["M9", 367.080, 45.100],
  ["M9", 367.080, 49.060],
  ["M9", 367.080, 53.020],
  ["M9", 407.080, 45.100],
  ["M9", 407.080, 49.060],
  ["M9", 407.080, 53.020],
  ["M9", 447.080, 45.100],
  ["M9", 447.080, 49.060],
  ["M9", 447.080, 53.020],
  ["M9", 487.080, 45.100],
  ["M9", 487.080, 49.060],
  ["M9", 487.080, 53.020],
  ["M9", 7.080, 85.100],
  ["M9", 7.080, 89.060],
  ["M9", 7.080, 93.020],
  ["M9", 47.080, 85.100],
  ["M9", 47.080, 89.060],
  ["M9", 47.080, 93.020],
  ["M9", 87.080, 85.100],
  ["M9", 87.080, 89.060],
  ["M9", 87.080, 93.020],
  ["M9", 127.080, 85.100],
  ["M9", 127.080, 89.060],
  ["M9", 127.080, 93.020],
  ["M9", 167.080, 85.100],
  ["M9", 167.080, 89.060],
  ["M9", 167.080, 93.020],
  ["M9", 207.080, 85.100],
  ["M9", 207.080, 89.060],
  ["M9", 207.080, 93.020],
  ["M9", 247.080, 85.100],
  ["M9", 247.080, 89.060],
  ["M9", 247.080, 93.020],
  ["M9", 287.080, 85.100],
  ["M9", 287.080, 89.060],
  ["M9", 287.080, 93.020],
  ["M9", 327.080, 85.100],
  ["M9", 327.080, 89.060],
  ["M9", 327.080, 93.020],
  ["M9", 367.080, 85.100],
  ["M9", 367.080, 89.060],
  ["M9", 367.080, 93.020],
  ["M9", 407.080, 85.100],
  ["M9", 407.080, 89.060],
  ["M9", 407.080, 93.020],
  ["M9", 447.080, 85.100],
  ["M9", 447.080, 89.060],
  ["M9", 447.080, 93.020],
  ["M9", 487.080, 85.100],
  ["M9", 487.080, 89.060],
  ["M9", 487.080, 93.020],
  ["M9", 7.080, 125.100],
  ["M9", 7.080, 129.060],
  ["M9", 7.080, 133.020],
  ["M9", 47.080, 125.100],
  ["M9", 47.080, 129.060],
  ["M9", 47.080, 133.020],
  ["M9", 87.080, 125.100],
  ["M9", 87.080, 129.060],
  ["M9", 87.080, 133.020],
  ["M9", 127.080, 125.100],
  ["M9", 127.080, 129.060],
  ["M9", 127.080, 133.020],
  ["M9", 167.080, 125.100],
  ["M9", 167.080, 129.060],
  ["M9", 167.080, 133.020],
  ["M9", 207.080, 125.100],
  ["M9", 207.080, 129.060],
  ["M9", 207.080, 133.020],
  ["M9", 247.080, 125.100],
  ["M9", 247.080, 129.060],
  ["M9", 247.080, 133.020],
  ["M9", 287.080, 125.100],
  ["M9", 287.080, 129.060],
  ["M9", 287.080, 133.020],
  ["M9", 327.080, 125.100],
  ["M9", 327.080, 129.060],
  ["M9", 327.080, 133.020],
  ["M9", 367.080, 125.100],
  ["M9", 367.080, 129.060],
  ["M9", 367.080, 133.020],
  ["M9", 407.080, 125.100],
  ["M9", 407.080, 129.060],
  ["M9", 407.080, 133.020],
  ["M9", 447.080, 125.100],
  ["M9", 447.080, 129.060],
  ["M9", 447.080, 133.020],
  ["M9", 487.080, 125.100],
  ["M9", 487.080, 129.060],
  ["M9", 487.080, 133.020],
  ["M9", 7.080, 165.100],
  ["M9", 7.080, 169.060],
  ["M9", 7.080, 173.020],
  ["M9", 47.080, 165.100],
  ["M9", 47.080, 169.060],
  ["M9", 47.080, 173.020],
  ["M9", 87.080, 165.100],
  ["M9", 87.080, 169.060],
  ["M9", 87.080, 173.020],
  ["M9", 127.080, 165.100],
  ["M9", 127.080, 169.060],
  ["M9", 127.080, 173.020],
  ["M9", 167.080, 165.100],
  ["M9", 167.080, 169.060],
  ["M9", 167.080, 173.020],
  ["M9", 207.080, 165.100],
  ["M9", 207.080, 169.060],
  ["M9", 207.080, 173.020],
  ["M9", 247.080, 165.100],
  ["M9", 247.080, 169.060],
  ["M9", 247.080, 173.020],
  ["M9", 287.080, 165.100],
  ["M9", 287.080, 169.060],
  ["M9", 287.080, 173.020],
  ["M9", 327.080, 165.100],
  ["M9", 327.080, 169.060],
  ["M9", 327.080, 173.020],
  ["M9", 367.080, 165.100],
  ["M9", 367.080, 169.060],
  ["M9", 367.080, 173.020],
  ["M9", 407.080, 165.100],
  ["M9", 407.080, 169.060],
  ["M9", 407.080, 173.020],
  ["M9", 447.080, 165.100],
  ["M9", 447.080, 169.060],
  ["M9", 447.080, 173.020],
  ["M9", 487.080, 165.100],
  ["M9", 487.080, 169.060],
  ["M9", 487.080, 173.020],
  ["M9", 7.080, 205.100],
  ["M9", 7.080, 209.060],
  ["M9", 7.080, 213.020],
  ["M9", 47.080, 205.100],
  ["M9", 47.080, 209.060],
  ["M9", 47.080, 213.020],
  ["M9", 87.080, 205.100],
  ["M9", 87.080, 209.060],
  ["M9", 87.080, 213.020],
  ["M9", 127.080, 205.100],
  ["M9", 127.080, 209.060],
  ["M9", 127.080, 213.020],
  ["M9", 167.080, 205.100],
  ["M9", 167.080, 209.060],
  ["M9", 167.080, 213.020],
  ["M9", 207.080, 205.100],
  ["M9", 207.080, 209.060],
  ["M9", 207.080, 213.020],
  ["M9", 247.080, 205.100],
  ["M9", 247.080, 209.060],
  ["M9", 247.080, 213.020],
  ["M9", 287.080, 205.100],
  ["M9", 287.080, 209.060],
  ["M9", 287.080, 213.020],
  ["M9", 327.080, 205.100],
  ["M9", 327.080, 209.060],
  ["M9", 327.080, 213.020],
  ["M9", 367.080, 205.100],
  ["M9", 367.080, 209.060],
  ["M9", 367.080, 213.020],
  ["M9", 407.080, 205.100],
  ["M9", 407.080, 209.060],
  ["M9", 407.080, 213.020],
  ["M9", 447.080, 205.100],
  ["M9", 447.080, 209.060],
  ["M9", 447.080, 213.020],
  ["M9", 487.080, 205.100],
  ["M9", 487.080, 209.060],
  ["M9", 487.080, 213.020],
  ["M9", 7.080, 245.100],
  ["M9", 7.080, 249.060],
  ["M9", 7.080, 253.020],
  ["M9", 47.080, 245.100],
  ["M9", 47.080, 249.060],
  ["M9", 47.080, 253.020],
  ["M9", 87.080, 245.100],
  ["M9", 87.080, 249.060],
  ["M9", 87.080, 253.020],
  ["M9", 127.080, 245.100],
  ["M9", 127.080, 249.060],
  ["M9", 127.080, 253.020],
  ["M9", 167.080, 245.100],
  ["M9", 167.080, 249.060],
  ["M9", 167.080, 253.020],
  ["M9", 207.080, 245.100],
  ["M9", 207.080, 249.060],
  ["M9", 207.080, 253.020],
  ["M9", 247.080, 245.100],
  ["M9", 247.080, 249.060],
  ["M9", 247.080, 253.020],
  ["M9", 287.080, 245.100],
  ["M9", 287.080, 249.060],
  ["M9", 287.080, 253.020],
  ["M9", 327.080, 245.100],
  ["M9", 327.080, 249.060],
  ["M9", 327.080, 253.020],
  ["M9", 367.080, 245.100],
  ["M9", 367.080, 249.060],
  ["M9", 367.080, 253.020],
  ["M9", 407.080, 245.100],
  ["M9", 407.080, 249.060],
  ["M9", 407.080, 253.020],
  ["M9", 447.080, 245.100],
  ["M9", 447.080, 249.060],
  ["M9", 447.080, 253.020],
  ["M9", 487.080, 245.100],
  ["M9", 487.080, 249.060],
  ["M9", 487.080, 253.020],
]
sources.VSS = [
  ["M9", 27.080, 25.100],
  ["M9", 27.080, 29.060],
  ["M9", 27.080, 33.020],
  ["M9", 67.080, 25.100],
  ["M9", 67.080, 29.060],
  ["M9", 67.080, 33.020],
  ["M9", 227.080, 25.100],
  ["M9", 227.080, 29.060],
  ["M9", 227.080, 33.020],
  ["M9", 267.080, 25.100],
  ["M9", 267.080, 29.060],
  ["M9", 267.080, 33.020],
  ["M9", 307.080, 25.100],
  ["M9", 307.080, 29.060],
  ["M9", 307.080, 33.020],
  ["M9", 347.080, 25.100],
  ["M9", 347.080, 29.060],
  ["M9", 347.080, 33.020],
  ["M9", 387.080, 25.100],
  ["M9", 387.080, 29.060],
  ["M9", 387.080, 33.020],
  ["M9", 427.080, 25.100],
  ["M9", 427.080, 29.060],
  ["M9", 427.080, 33.020],
  ["M9", 467.080, 25.100],
  ["M9", 467.080, 29.060],
  ["M9", 467.080, 33.020],
  ["M9", 507.080, 25.100],
  ["M9", 507.080, 29.060],
  ["M9", 507.080, 33.020],
  ["M9", 27.080, 65.100],
  ["M9", 27.080, 69.060],
  ["M9", 27.080, 73.020],
  ["M9", 67.080, 65.100],
  ["M9", 67.080, 69.060],
  ["M9", 67.080, 73.020],
  ["M9", 227.080, 65.100],
  ["M9", 227.080, 69.060],
  ["M9", 227.080, 73.020],
  ["M9", 267.080, 65.100],
  ["M9", 267.080, 69.060],
  ["M9", 267.080, 73.020],
  ["M9", 307.080, 65.100],
  ["M9", 307.080, 69.060],
  ["M9", 307.080, 73.020],
  ["M9", 347.080, 65.100],
  ["M9", 347.080, 69.060],
  ["M9", 347.080, 73.020],
  ["M9", 387.080, 65.100],
  ["M9", 387.080, 69.060],
  ["M9", 387.080, 73.020],
  ["M9", 427.080, 65.100],
  ["M9", 427.080, 69.060],
  ["M9", 427.080, 73.020],
  ["M9", 467.080, 65.100],
  ["M9", 467.080, 69.060],
  ["M9", 467.080, 73.020],
  ["M9", 507.080, 65.100],
  ["M9", 507.080, 69.060],
  ["M9", 507.080, 73.020],
  ["M9", 27.080, 105.100],
  ["M9", 27.080, 109.060],
  ["M9", 27.080, 113.020],
  ["M9", 67.080, 105.100],
  ["M9", 67.080, 109.060],
  ["M9", 67.080, 113.020],
  ["M9", 107.080, 105.100],
  ["M9", 107.080, 109.060],
  ["M9", 107.080, 113.020],
  ["M9", 147.080, 105.100],
  ["M9", 147.080, 109.060],
  ["M9", 147.080, 113.020],
  ["M9", 187.080, 105.100],
  ["M9", 187.080, 109.060],
  ["M9", 187.080, 113.020],
  ["M9", 227.080, 105.100],
  ["M9", 227.080, 109.060],
  ["M9", 227.080, 113.020],
  ["M9", 267.080, 105.100],
  ["M9", 267.080, 109.060],
  ["M9", 267.080, 113.020],
  ["M9", 307.080, 105.100],
  ["M9", 307.080, 109.060],
  ["M9", 307.080, 113.020],
  ["M9", 347.080, 105.100],
  ["M9", 347.080, 109.060],
  ["M9", 347.080, 113.020],
  ["M9", 387.080, 105.100],
  ["M9", 387.080, 109.060],
  ["M9", 387.080, 113.020],
  ["M9", 427.080, 105.100],
  ["M9", 427.080, 109.060],
  ["M9", 427.080, 113.020],
  ["M9", 467.080, 105.100],
  ["M9", 467.080, 109.060],
  ["M9", 467.080, 113.020],
  ["M9", 507.080, 105.100],
  ["M9", 507.080, 109.060],
  ["M9", 507.080, 113.020],
  ["M9", 27.080, 145.100],
  ["M9", 27.080, 149.060],
  ["M9", 27.080, 153.020],
  ["M9", 67.080, 145.100],
  ["M9", 67.080, 149.060],
  ["M9", 67.080, 153.020],
  ["M9", 107.080, 145.100],
  ["M9", 107.080, 149.060],
  ["M9", 107.080, 153.020],
  ["M9", 147.080, 145.100],
  ["M9", 147.080, 149.060],
  ["M9", 147.080, 153.020],
  ["M9", 187.080, 145.100],
  ["M9", 187.080, 149.060],
  ["M9", 187.080, 153.020],
  ["M9", 227.080, 145.100],
  ["M9", 227.080, 149.060],
  ["M9", 227.080, 153.020],
  ["M9", 267.080, 145.100],
  ["M9", 267.080, 149.060],
  ["M9", 267.080, 153.020],
  ["M9", 307.080, 145.100],
  ["M9", 307.080, 149.060],
  ["M9", 307.080, 153.020],
  ["M9", 347.080, 145.100],
  ["M9", 347.080, 149.060],
  ["M9", 347.080, 153.020],
  ["M9", 387.080, 145.100],
  ["M9", 387.080, 149.060],
  ["M9", 387.080, 153.020],
  ["M9", 427.080, 145.100],
  ["M9", 427.080, 149.060],
  ["M9", 427.080, 153.020],
  ["M9", 467.080, 145.100],
  ["M9", 467.080, 149.060],
  ["M9", 467.080, 153.020],
  ["M9", 507.080, 145.100],
  ["M9", 507.080, 149.060],
  ["M9", 507.080, 153.020],
  ["M9", 27.080, 185.100],
  ["M9", 27.080, 189.060],
  ["M9", 27.080, 193.020],
  ["M9", 67.080, 185.100],
  ["M9", 67.080, 189.060],
  ["M9", 67.080, 193.020],
  ["M9", 107.080, 185.100],
  ["M9", 107.080, 189.060],
  ["M9", 107.080, 193.020],
  ["M9", 147.080, 185.100],
  ["M9", 147.080, 189.060],
  ["M9", 147.080, 193.020],
  ["M9", 187.080, 185.100],
  ["M9", 187.080, 189.060],
  ["M9", 187.080, 193.020],
  ["M9", 227.080, 185.100],
  ["M9", 227.080, 189.060],
  ["M9", 227.080, 193.020],
  ["M9", 267.080, 185.100],
  ["M9", 267.080, 189.060],
  ["M9", 267.080, 193.020],
  ["M9", 307.080, 185.100],
  ["M9", 307.080, 189.060],
  ["M9", 307.080, 193.020],
  ["M9", 347.080, 185.100],
  ["M9", 347.080, 189.060],
  ["M9", 347.080, 193.020],
  ["M9", 387.080, 185.100],
  ["M9", 387.080, 189.060],
  ["M9", 387.080, 193.020],
  ["M9", 427.080, 185.100],
  ["M9", 427.080, 189.060],
  ["M9", 427.080, 193.020],
  ["M9", 467.080, 185.100],
  ["M9", 467.080, 189.060],
  ["M9", 467.080, 193.020],
  ["M9", 507.080, 185.100],
  ["M9", 507.080, 189.060],
  ["M9", 507.080, 193.020],
  ["M9", 27.080, 225.100],
  ["M9", 27.080, 229.060],
  ["M9", 27.080, 233.020],
  ["M9", 67.080, 225.100],
  ["M9", 67.080, 229.060],
  ["M9", 67.080, 233.020],
  ["M9", 107.080, 225.100],
  ["M9", 107.080, 229.060],
  ["M9", 107.080, 233.020],
  ["M9", 147.080, 225.100],
  ["M9", 147.080, 229.060],
  ["M9", 147.080, 233.020],
  ["M9", 187.080, 225.100],
  ["M9", 187.080, 229.060],
  ["M9", 187.080, 233.020],
  ["M9", 227.080, 225.100],
  ["M9", 227.080, 229.060],
  ["M9", 227.080, 233.020],
  ["M9", 267.080, 225.100],
  ["M9", 267.080, 229.060],
  ["M9", 267.080, 233.020],
  ["M9", 307.080, 225.100],
  ["M9", 307.080, 229.060],
  ["M9", 307.080, 233.020],
  ["M9", 347.080, 225.100],
  ["M9", 347.080, 229.060],
  ["M9", 347.080, 233.020],
  ["M9", 387.080, 225.100],
  ["M9", 387.080, 229.060],
  ["M9", 387.080, 233.020],
  ["M9", 427.080, 225.100],
  ["M9", 427.080, 229.060],
  ["M9", 427.080, 233.020],
  ["M9", 467.080, 225.100],
  ["M9", 467.080, 229.060],
  ["M9", 467.080, 233.020],
  ["M9", 507.080, 225.100],
  ["M9", 507.080, 229.060],
  ["M9", 507.080, 233.020],
]
