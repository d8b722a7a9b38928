include = "signoff/lane_partition_125mhz.limits.toml"
design = "designs/lane_partition_125mhz.json"

# the grade's own build
[vars]
grade = "build/grade_125mhz/lane_partition"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/bank_write_log_pkg.sv", "tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

# the partition's own ports, with no top around them
[[extra_bench]]
top = "lane_partition_tb"
files = ["tb/lane_partition_tb.sv"]
plusargs = ["+test=operations +period_ns=8.0", "+test=random +seed=1 +period_ns=8.0", "+test=random +seed=2 +period_ns=8.0", "+test=resets +period_ns=8.0", "+test=frames +period_ns=8.0", "+test=bist_fault +sram_fault=u_bank0:3:0:1,u_bank2:200:31:0,u_bank2:77:5:1,u_bank3:510:17:0 +period_ns=8.0"]

# Partition budgets: every port but the clock, reset and scan controls is
# registered on both sides of the boundary, so each side gets about half of
# the period (see the constraints).
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[mode]]
name = "func"
sdc = ["constraints/grade_125mhz/lane_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_partition_shift.sdc"]

# scan flops, their enable and the chains come in with the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "registers become scan flops after the floorplan and are stitched into four chains after placement; scan_out is tied low in the RTL"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through u_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan shift u_reset_sync passes rst_n straight to the registers, and the tester holds it inactive while the chains shift"

# the steady window of full-rate accumulation, which the workload run marks
[power]
workload = "test=workload,period_ns=8.0"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"


# the grade's own targets, at every corner
[[goal]]
figure = "setup_slack_ns"
min = 0.10

[[goal]]
figure = "hold_slack_ns"
min = 0.09

[files]
synth = "$grade/synth/netlist.v"
def = "$grade/final/final.def"
gds = "$grade/final/final.gds"
