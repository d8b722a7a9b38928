include = "signoff/meltwater.limits.toml"
design = "designs/meltwater.json"

# the routed partition's views; continuous integration gives the early ones
[vars]
views = "build/lane_partition/views"
abstract = "build/lane_partition/views/lane_partition.lef"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "lane_partition"
lef = "$abstract"
gds = "build/lane_partition/final/final.gds"
lib = { slow = "$views/lane_partition_slow.lib", typical = "$views/lane_partition_typ.lib", fast = "$views/lane_partition_fast.lib" }

# Budgets that the specification leaves to the implementation: the scan and
# TAP ports, and every port in scan shift (see the constraints).
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "tms"
input_ns = [0.0, 16.0]

[[timing.port]]
name = "tdi"
input_ns = [0.0, 16.0]

[[timing.port]]
name = "tdo"
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[mode]]
name = "func"
sdc = ["constraints/meltwater_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/meltwater_shift.sdc"]

# scan flops, their enable and the chains come in with the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "registers become scan flops after the floorplan and are stitched into chains after placement; scan_out is tied low in the RTL"

# The kit's extra rules run on one core and took 20 of the 24 minutes of a
# whole run; a release leaves them out at this size too.
[decks]
extra_rules = false

[files]
synth = "build/meltwater/synth/netlist.v"
def = "build/meltwater/final/final.def"
gds = "build/meltwater/final/final.gds"
