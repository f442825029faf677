include = "signoff/spicebush_src.limits.toml"
design = "design.json"
patience = 4

[vars]
build = "build"

[files]
synth = "$build/synth/spicebush_src.v"
odb = "$build/flow/6_final.odb"
gds = "$build/flow/6_final.gds"

# power from the workload run; the SoC's bumps feed each rail in a 43.2 um array
# over the whole outline, and each 16 um pad joins its rail's M9 strap at ten
# points 1.6 um apart (one line a pad), as the integration notes give. The two
# lists are the output of scripts/bump_sources.py with its defaults.
[power]
workload = "test=workload"
sources.VDD = [["M9", 6.56, 3.6], ["M9", 6.56, 5.2], ["M9", 6.56, 6.8], ["M9", 6.56, 8.4], ["M9", 6.56, 10.0], ["M9", 6.56, 11.6], ["M9", 6.56, 13.2], ["M9", 6.56, 14.8], ["M9", 6.56, 16.4], ["M9", 6.56, 18.0],
               ["M9", 49.76, 3.6], ["M9", 49.76, 5.2], ["M9", 49.76, 6.8], ["M9", 49.76, 8.4], ["M9", 49.76, 10.0], ["M9", 49.76, 11.6], ["M9", 49.76, 13.2], ["M9", 49.76, 14.8], ["M9", 49.76, 16.4], ["M9", 49.76, 18.0],
               ["M9", 92.96, 3.6], ["M9", 92.96, 5.2], ["M9", 92.96, 6.8], ["M9", 92.96, 8.4], ["M9", 92.96, 10.0], ["M9", 92.96, 11.6], ["M9", 92.96, 13.2], ["M9", 92.96, 14.8], ["M9", 92.96, 16.4], ["M9", 92.96, 18.0],
               ["M9", 136.16, 3.6], ["M9", 136.16, 5.2], ["M9", 136.16, 6.8], ["M9", 136.16, 8.4], ["M9", 136.16, 10.0], ["M9", 136.16, 11.6], ["M9", 136.16, 13.2], ["M9", 136.16, 14.8], ["M9", 136.16, 16.4], ["M9", 136.16, 18.0],
               ["M9", 179.36, 3.6], ["M9", 179.36, 5.2], ["M9", 179.36, 6.8], ["M9", 179.36, 8.4], ["M9", 179.36, 10.0], ["M9", 179.36, 11.6], ["M9", 179.36, 13.2], ["M9", 179.36, 14.8], ["M9", 179.36, 16.4], ["M9", 179.36, 18.0],
               ["M9", 6.56, 46.8], ["M9", 6.56, 48.4], ["M9", 6.56, 50.0], ["M9", 6.56, 51.6], ["M9", 6.56, 53.2], ["M9", 6.56, 54.8], ["M9", 6.56, 56.4], ["M9", 6.56, 58.0], ["M9", 6.56, 59.6], ["M9", 6.56, 61.2],
               ["M9", 49.76, 46.8], ["M9", 49.76, 48.4], ["M9", 49.76, 50.0], ["M9", 49.76, 51.6], ["M9", 49.76, 53.2], ["M9", 49.76, 54.8], ["M9", 49.76, 56.4], ["M9", 49.76, 58.0], ["M9", 49.76, 59.6], ["M9", 49.76, 61.2],
               ["M9", 92.96, 46.8], ["M9", 92.96, 48.4], ["M9", 92.96, 50.0], ["M9", 92.96, 51.6], ["M9", 92.96, 53.2], ["M9", 92.96, 54.8], ["M9", 92.96, 56.4], ["M9", 92.96, 58.0], ["M9", 92.96, 59.6], ["M9", 92.96, 61.2],
               ["M9", 136.16, 46.8], ["M9", 136.16, 48.4], ["M9", 136.16, 50.0], ["M9", 136.16, 51.6], ["M9", 136.16, 53.2], ["M9", 136.16, 54.8], ["M9", 136.16, 56.4], ["M9", 136.16, 58.0], ["M9", 136.16, 59.6], ["M9", 136.16, 61.2],
               ["M9", 179.36, 46.8], ["M9", 179.36, 48.4], ["M9", 179.36, 50.0], ["M9", 179.36, 51.6], ["M9", 179.36, 53.2], ["M9", 179.36, 54.8], ["M9", 179.36, 56.4], ["M9", 179.36, 58.0], ["M9", 179.36, 59.6], ["M9", 179.36, 61.2],
               ["M9", 6.56, 90.0], ["M9", 6.56, 91.6], ["M9", 6.56, 93.2], ["M9", 6.56, 94.8], ["M9", 6.56, 96.4], ["M9", 6.56, 98.0], ["M9", 6.56, 99.6], ["M9", 6.56, 101.2], ["M9", 6.56, 102.8], ["M9", 6.56, 104.4],
               ["M9", 49.76, 90.0], ["M9", 49.76, 91.6], ["M9", 49.76, 93.2], ["M9", 49.76, 94.8], ["M9", 49.76, 96.4], ["M9", 49.76, 98.0], ["M9", 49.76, 99.6], ["M9", 49.76, 101.2], ["M9", 49.76, 102.8], ["M9", 49.76, 104.4],
               ["M9", 92.96, 90.0], ["M9", 92.96, 91.6], ["M9", 92.96, 93.2], ["M9", 92.96, 94.8], ["M9", 92.96, 96.4], ["M9", 92.96, 98.0], ["M9", 92.96, 99.6], ["M9", 92.96, 101.2], ["M9", 92.96, 102.8], ["M9", 92.96, 104.4],
               ["M9", 136.16, 90.0], ["M9", 136.16, 91.6], ["M9", 136.16, 93.2], ["M9", 136.16, 94.8], ["M9", 136.16, 96.4], ["M9", 136.16, 98.0], ["M9", 136.16, 99.6], ["M9", 136.16, 101.2], ["M9", 136.16, 102.8], ["M9", 136.16, 104.4],
               ["M9", 179.36, 90.0], ["M9", 179.36, 91.6], ["M9", 179.36, 93.2], ["M9", 179.36, 94.8], ["M9", 179.36, 96.4], ["M9", 179.36, 98.0], ["M9", 179.36, 99.6], ["M9", 179.36, 101.2], ["M9", 179.36, 102.8], ["M9", 179.36, 104.4]]
sources.VSS = [["M9", 25.76, 25.2], ["M9", 25.76, 26.8], ["M9", 25.76, 28.4], ["M9", 25.76, 30.0], ["M9", 25.76, 31.6], ["M9", 25.76, 33.2], ["M9", 25.76, 34.8], ["M9", 25.76, 36.4], ["M9", 25.76, 38.0], ["M9", 25.76, 39.6],
               ["M9", 68.96, 25.2], ["M9", 68.96, 26.8], ["M9", 68.96, 28.4], ["M9", 68.96, 30.0], ["M9", 68.96, 31.6], ["M9", 68.96, 33.2], ["M9", 68.96, 34.8], ["M9", 68.96, 36.4], ["M9", 68.96, 38.0], ["M9", 68.96, 39.6],
               ["M9", 112.16, 25.2], ["M9", 112.16, 26.8], ["M9", 112.16, 28.4], ["M9", 112.16, 30.0], ["M9", 112.16, 31.6], ["M9", 112.16, 33.2], ["M9", 112.16, 34.8], ["M9", 112.16, 36.4], ["M9", 112.16, 38.0], ["M9", 112.16, 39.6],
               ["M9", 155.36, 25.2], ["M9", 155.36, 26.8], ["M9", 155.36, 28.4], ["M9", 155.36, 30.0], ["M9", 155.36, 31.6], ["M9", 155.36, 33.2], ["M9", 155.36, 34.8], ["M9", 155.36, 36.4], ["M9", 155.36, 38.0], ["M9", 155.36, 39.6],
               ["M9", 198.56, 25.2], ["M9", 198.56, 26.8], ["M9", 198.56, 28.4], ["M9", 198.56, 30.0], ["M9", 198.56, 31.6], ["M9", 198.56, 33.2], ["M9", 198.56, 34.8], ["M9", 198.56, 36.4], ["M9", 198.56, 38.0], ["M9", 198.56, 39.6],
               ["M9", 25.76, 68.4], ["M9", 25.76, 70.0], ["M9", 25.76, 71.6], ["M9", 25.76, 73.2], ["M9", 25.76, 74.8], ["M9", 25.76, 76.4], ["M9", 25.76, 78.0], ["M9", 25.76, 79.6], ["M9", 25.76, 81.2], ["M9", 25.76, 82.8],
               ["M9", 68.96, 68.4], ["M9", 68.96, 70.0], ["M9", 68.96, 71.6], ["M9", 68.96, 73.2], ["M9", 68.96, 74.8], ["M9", 68.96, 76.4], ["M9", 68.96, 78.0], ["M9", 68.96, 79.6], ["M9", 68.96, 81.2], ["M9", 68.96, 82.8],
               ["M9", 112.16, 68.4], ["M9", 112.16, 70.0], ["M9", 112.16, 71.6], ["M9", 112.16, 73.2], ["M9", 112.16, 74.8], ["M9", 112.16, 76.4], ["M9", 112.16, 78.0], ["M9", 112.16, 79.6], ["M9", 112.16, 81.2], ["M9", 112.16, 82.8],
               ["M9", 155.36, 68.4], ["M9", 155.36, 70.0], ["M9", 155.36, 71.6], ["M9", 155.36, 73.2], ["M9", 155.36, 74.8], ["M9", 155.36, 76.4], ["M9", 155.36, 78.0], ["M9", 155.36, 79.6], ["M9", 155.36, 81.2], ["M9", 155.36, 82.8],
               ["M9", 198.56, 68.4], ["M9", 198.56, 70.0], ["M9", 198.56, 71.6], ["M9", 198.56, 73.2], ["M9", 198.56, 74.8], ["M9", 198.56, 76.4], ["M9", 198.56, 78.0], ["M9", 198.56, 79.6], ["M9", 198.56, 81.2], ["M9", 198.56, 82.8],
               ["M9", 25.76, 111.6], ["M9", 25.76, 113.2], ["M9", 25.76, 114.8], ["M9", 25.76, 116.4], ["M9", 25.76, 118.0], ["M9", 25.76, 119.6], ["M9", 25.76, 121.2], ["M9", 25.76, 122.8], ["M9", 25.76, 124.4], ["M9", 25.76, 126.0],
               ["M9", 68.96, 111.6], ["M9", 68.96, 113.2], ["M9", 68.96, 114.8], ["M9", 68.96, 116.4], ["M9", 68.96, 118.0], ["M9", 68.96, 119.6], ["M9", 68.96, 121.2], ["M9", 68.96, 122.8], ["M9", 68.96, 124.4], ["M9", 68.96, 126.0],
               ["M9", 112.16, 111.6], ["M9", 112.16, 113.2], ["M9", 112.16, 114.8], ["M9", 112.16, 116.4], ["M9", 112.16, 118.0], ["M9", 112.16, 119.6], ["M9", 112.16, 121.2], ["M9", 112.16, 122.8], ["M9", 112.16, 124.4], ["M9", 112.16, 126.0],
               ["M9", 155.36, 111.6], ["M9", 155.36, 113.2], ["M9", 155.36, 114.8], ["M9", 155.36, 116.4], ["M9", 155.36, 118.0], ["M9", 155.36, 119.6], ["M9", 155.36, 121.2], ["M9", 155.36, 122.8], ["M9", 155.36, 124.4], ["M9", 155.36, 126.0],
               ["M9", 198.56, 111.6], ["M9", 198.56, 113.2], ["M9", 198.56, 114.8], ["M9", 198.56, 116.4], ["M9", 198.56, 118.0], ["M9", 198.56, 119.6], ["M9", 198.56, 121.2], ["M9", 198.56, 122.8], ["M9", 198.56, 124.4], ["M9", 198.56, 126.0]]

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

# The spare cells (flow/spares.tcl) need no entry: their inputs are tied and
# their outputs open, the spare flops are clocked from clk with constant
# data, and equiv and rtl compare the registers of the synthesized netlist
# and the RTL, which the spare flops are not among.

[timing]
max_delay_ns = 5.0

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
reason = "asynchronously asserted resets, reaching only two-flop synchronizers: rst_n the core's, presetn the APB side's and the core's copy on clk"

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
