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
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in shift mode the reset synchronizers' flops are scan cells, and their data pins take the chain"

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
