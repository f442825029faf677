include = "signoff/spicebush_src.limits.toml"
design = "design.json"
patience = 4

[vars]
build = "build"

[files]
synth = "$build/synth/spicebush_src.v"
odb = "$build/flow/6_final.odb"
gds = "$build/flow/6_final.gds"

# power from the workload run; the SoC grid feeds each rail at eight points on the M9 straps,
# about 43 um apart in x and 64 um in y, as the integration notes give
[power]
workload = "test=workload"
sources.VDD = [["M9", 28.16, 32.0], ["M9", 71.36, 32.0], ["M9", 114.56, 32.0], ["M9", 157.76, 32.0],
               ["M9", 28.16, 96.0], ["M9", 71.36, 96.0], ["M9", 114.56, 96.0], ["M9", 157.76, 96.0]]
sources.VSS = [["M9", 47.36, 32.0], ["M9", 90.56, 32.0], ["M9", 133.76, 32.0], ["M9", 176.96, 32.0],
               ["M9", 47.36, 96.0], ["M9", 90.56, 96.0], ["M9", 133.76, 96.0], ["M9", 176.96, 96.0]]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_32x46"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the 16 chains stitched after global placement"

[timing]
max_delay_ns = 10.0

# port budgets that the specification's limits leave to the implementation
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# in shift mode the functional ports keep their functional budgets
[[timing.port]]
name = "pix_in_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "pix_out_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

[[timing.port]]
name = "isp_in_*"
modes = ["shift"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "isp_out_*"
modes = ["shift"]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronously asserted resets, each reaching only its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.apply_req"]
reason = "APPLY request, one pclk flop, into the core's request synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.ack", "u_cdc.staged_valid", "rst_core"]
reason = "acknowledge, staged flag and core reset, single flops, into the APB status synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.window_x", "u_apb.window_y", "u_apb.bias", "u_apb.ambient", "u_apb.g_term*"]
gated_by = ["u_cdc.u_req_sync*"]
reason = "held configuration set, frozen while the request is up and captured through a clock gate enabled from the synchronized request"

# ports that the interface reserves
[[allow]]
what = "constant_output"
names = ["pix_out_tdata[30]", "pix_out_tdata[31]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "reserved bits, zero by the interface: output pixel TDATA bits 31:30 are always 0, and register bits outside the listed fields read as 0 (Interface, registers); no register field reaches bits 31:30"

[[allow]]
what = "unread_input"
names = ["pix_in_tdata[30]", "pix_in_tdata[31]", "pix_in_tdata[48]", "pix_in_tdata[49]", "pix_in_tdata[50]", "pix_in_tdata[51]", "pix_in_tdata[52]", "pix_in_tdata[53]", "pix_in_tdata[54]", "pix_in_tdata[55]", "pix_in_tdata[56]", "pix_in_tdata[57]", "pix_in_tdata[58]", "pix_in_tdata[59]", "pix_in_tdata[60]", "pix_in_tdata[61]", "pix_in_tdata[62]", "pix_in_tdata[63]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "reserved bits, ignored by the interface: input pixel TDATA bits 31:30 and 63:48 are reserved, and register bits outside the listed fields are ignored on write; no register field reaches bits 31:30"

# Synthesis removes registers that hold a constant and have no reset, so the
# registers they feed are compared over random cycles
[[retimed]]
registers = ["request_row[3]", "request_row[7]", "request_row[11]", "request_row[15]",
             "request_row[19]", "request_row[23]", "request_row[27]", "request_row[31]"]
reason = "the footprint stage's second row tag of each bank is the constant 2 and its output register has no reset, so synthesis keeps bit 1 as a tie and removes the flop"
