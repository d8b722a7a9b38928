include = "signoff/meltwater_library_update.limits.toml"

# The whole DRC, the kit's latch-up rules included, took 23 minutes on a loaded
# machine (runs/top_latchup.rst), inside the 180 minutes of the command's own
# time-out for this die.
patience = 1
design = "designs/meltwater.json"

# release 1.1's partition, after its library update ECO
[vars]
views = "build/lane_partition/eco/views"
abstract = "build/lane_partition/eco/views/lane_partition.lef"
partition_gds = "build/lane_partition/eco/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/bank_write_log_pkg.sv", "tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "lane_partition"
lef = "$abstract"
gds = "$partition_gds"
lib = { slow = "$views/lane_partition_slow.lib", typical = "$views/lane_partition_typ.lib", fast = "$views/lane_partition_fast.lib" }

# Budgets that the specification leaves to the implementation: the scan and
# TAP ports, and every port in scan shift (see the constraints).
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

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
name = "tdo_en"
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

# Supply enters only at the six TopMetal2 taps of each rail (integration
# notes), two on the north edge and two on each side edge.
[power]
workload = "test=workload"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
sources.VDD = [["TopMetal2", 928.0, 1513.3], ["TopMetal2", 2828.0, 1513.3], ["TopMetal2", 6.0, 208.78], ["TopMetal2", 6.0, 568.78], ["TopMetal2", 3792.24, 208.78], ["TopMetal2", 3792.24, 568.78]]
sources.VSS = [["TopMetal2", 968.0, 1513.3], ["TopMetal2", 2868.0, 1513.3], ["TopMetal2", 6.0, 188.78], ["TopMetal2", 6.0, 588.78], ["TopMetal2", 3792.24, 188.78], ["TopMetal2", 3792.24, 588.78]]


# Scan shift: the reset synchronizers pass their ports through, and the tester
# holds every reset inactive while the chains shift.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n", "trst_n"]
modes = ["shift"]
reason = "with scan_mode high u_core_reset_sync and u_fabric_reset_sync pass their ports straight to the registers, and the tester holds core_rst_n, fabric_rst_n and trst_n inactive while the chains shift"

# request, acknowledge and status bits between core, fabric and TAP
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.cause_acknowledge", "u_ahb_slave.request", "u_frame_sequencer.bist_done", "u_frame_sequencer.busy", "u_frame_sequencer.cause_request", "u_frame_sequencer.tap_acknowledge", "u_jtag_tap.bist_request", "u_partition*.status_bist_fail", "u_register_file.acknowledge", "u_register_file.acknowledge_error", "u_register_file.request_seen"]
reason = "each is a level held until the other side answers, taken through a two-flop bit_sync"

# data held across a handshake
[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_data", "u_ahb_slave.request_index", "u_ahb_slave.request_write"]
to = ["u_register_file.*"]
reason = "the AHB slave holds the request's index, direction and data from raising u_ahb_slave.request until the acknowledge returns; the register file reads them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.read_data"]
to = ["u_ahb_slave.*"]
reason = "the register file holds its read data from raising the acknowledge until the next request; the AHB slave takes it only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_frame_sequencer.cause"]
to = ["u_ahb_slave.*"]
reason = "the sequencer holds the interrupt causes from raising cause_request until cause_acknowledge returns; the AHB slave takes them only after the synchronized request"

# boundary scan, in the functional mode; in scan shift tck clocks every register
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["lane*_data", "lane*_valid", "readout_ready", "ahb_hsel", "ahb_haddr", "ahb_htrans", "ahb_hwrite", "ahb_hsize", "ahb_hwdata", "ahb_hready", "g_lane[*].u_lane_elastic_buffer.laneq_ready", "u_readout_merge.readout_valid", "u_readout_merge.readout_last", "u_readout_merge.readout_data", "u_ahb_slave.hreadyout_q", "u_ahb_slave.hresp_q", "u_ahb_slave.ahb_hrdata", "u_ahb_slave.irq"]
to = ["u_boundary_scan.*"]
reason = "the boundary-scan cells capture the functional pins, and the values that the core drives toward its outputs, on tck in Capture-DR under SAMPLE/PRELOAD or EXTEST; IEEE 1149.1 leaves the sample of a pin that changes at the capture edge undefined, and under EXTEST the tester holds the pins and keeps the core idle"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_boundary_scan.*", "u_jtag_tap.boundary_extest"]
to = ["lane*_ready", "readout_valid", "readout_last", "readout_data", "ahb_hreadyout", "ahb_hresp", "ahb_hrdata", "irq"]
reason = "the output pins take the boundary-scan update stages only while EXTEST is the current instruction, which the TAP changes only in Update-IR and Test-Logic-Reset, with the core idle; in functional operation the select stays at the core's side"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.*"]
reason = "asserted asynchronously and released through u_core_reset_sync"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_fabric_reset_sync.*"]
reason = "asserted asynchronously and released through u_fabric_reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.second_stage"]
reason = "the synchronized core reset, which the AHB slave samples through its own bit_sync to refuse core accesses while the core is in reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_partition*.rst_n"]
reason = "each partition releases rst_n through its own reset synchronizer, which the partition's sign-off checks"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n resets the TAP asynchronously and is released without a synchronizer, as IEEE 1149.1 expects, so that the first tck edge after it already moves the TAP"

# the outline, fixed at RTL freeze (specification, section RTL freeze)
[[goal]]
figure = "die_width_um"
min = 3798.235
max = 3798.245

[[goal]]
figure = "die_height_um"
min = 1519.295
max = 1519.305

# the release's own targets, release 1.1's goals
[[goal]]
figure = "setup_slack_ns"
min = 0.25

[[goal]]
figure = "hold_slack_ns"
min = 0.09

[files]
synth = "build/meltwater/synth/netlist.v"
def = "build/meltwater/final/final.def"
gds = "build/meltwater/final/final.gds"
