include = "signoff/lane_partition_library_update.limits.toml"
design = "designs/lane_partition.json"

# the ECO's database; release 1.0's final one measures the update before it
[vars]
eco = "build/lane_partition/eco"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/bank_write_log_pkg.sv", "tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

# the partition's own ports, with no top around them
[[extra_bench]]
top = "lane_partition_tb"
files = ["tb/lane_partition_tb.sv"]
plusargs = ["+test=operations", "+test=random +seed=1", "+test=random +seed=2", "+test=resets", "+test=frames", "+test=bist_fault +sram_fault=u_bank0:3:0:1,u_bank2:200:31:0,u_bank2:77:5:1,u_bank3:510:17:0"]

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
sdc = ["constraints/lane_partition_func.sdc"]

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
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

# Release 1.1 is release 1.0's layout, timed with the kit's cell Liberty 0.1.4
# and repaired by the ECO under eco/ on the routed database.
[frozen]
start = "build/lane_partition/final/final.def"
keep = ["ports", "logic", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The ECO may move only the logic cells on the paths that it repairs (the
# fan-in of every end within 0.6 ns of setup); eco/lane_partition.tcl lists
# its changes in reports/eco_changes.txt, and these are the moved ones.
except = [
  "_05770_", "_05795_", "_05840_", "_05874_", "_05882_", "_05900_", "_05928_", "_06043_", "_06044_",
  "_06058_", "_06112_", "_06139_", "_06166_", "_06282_", "_06381_", "_06487_", "_06503_", "_06611_",
  "_06737_", "_06871_", "_07041_", "_07047_", "_07132_", "_07243_", "_07762_", "_07884_", "_08042_",
  "_08166_", "_08384_", "_08391_", "_08636_", "_08655_", "_08693_", "_09035_", "_09198_", "_09351_",
  "_09586_", "_09898_", "u_parser._2720_", "u_parser._2724_", "u_prefix_sum._2609_",
  "u_prefix_sum._2621_", "rebuffer2286", "rebuffer2667", "rebuffer2831", "rebuffer2956",
  "rebuffer4364", "rebuffer4454", "remap4508", "remap4540", "fanout5238", "rebuffer5337", "remap5388",
  "remap5400"
]
reason = "the library update's ECO (eco/lane_partition.tcl) adds buffers named eco_* and resizes cells; the cells under except are logic on the repaired paths that the repair shifted along their rows to make room, and no register, clock cell or bank moves"

# the library update's own targets
[[goal]]
figure = "setup_slack_ns"
min = 0.20

[[goal]]
figure = "hold_slack_ns"
min = 0.09

[files]
synth = "build/lane_partition/synth/netlist.v"
def = "$eco/final.def"
gds = "$eco/final.gds"
