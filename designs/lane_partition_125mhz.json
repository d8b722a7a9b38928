{
  "top": "lane_partition",
  "files": [
    "build/grade_125mhz/rtl/meltwater_pkg.sv",
    "build/grade_125mhz/rtl/clock_gate.sv",
    "build/grade_125mhz/rtl/reset_sync.sv",
    "build/grade_125mhz/rtl/lane_buffer.sv",
    "build/grade_125mhz/rtl/codeword_parser.sv",
    "build/grade_125mhz/rtl/prefix_sum.sv",
    "build/grade_125mhz/rtl/bank_router.sv",
    "build/grade_125mhz/rtl/bank_ram.sv",
    "build/grade_125mhz/rtl/accumulate_bank.sv",
    "build/grade_125mhz/rtl/mbist_controller.sv",
    "build/grade_125mhz/rtl/readout_engine.sv",
    "build/grade_125mhz/rtl/lane_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "meltwater_tb",
    "files": [
      "build/grade_125mhz/rtl/clock_mux.sv",
      "build/grade_125mhz/rtl/bit_sync.sv",
      "build/grade_125mhz/rtl/lane_elastic_buffer.sv",
      "build/grade_125mhz/rtl/readout_merge.sv",
      "build/grade_125mhz/rtl/frame_sequencer.sv",
      "build/grade_125mhz/rtl/register_file.sv",
      "build/grade_125mhz/rtl/ahb_slave.sv",
      "build/grade_125mhz/rtl/jtag_tap.sv",
      "build/grade_125mhz/rtl/boundary_scan_input_cell.sv",
      "build/grade_125mhz/rtl/boundary_scan_output_cell.sv",
      "build/grade_125mhz/rtl/boundary_scan_register.sv",
      "build/grade_125mhz/rtl/meltwater.sv",
      "tb/bank_write_log_pkg.sv",
      "tb/hit_latency_monitor.sv",
      "tb/meltwater_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "instance": "dut.u_partition0",
    "plusargs": [
      "+test=workload +period_ns=8.0",
      "+test=latency +period_ns=8.0",
      "+test=random +period_ns=8.0",
      "+test=format +period_ns=8.0",
      "+test=boundary +period_ns=8.0",
      "+test=saturate +period_ns=8.0",
      "+test=ahb +period_ns=8.0",
      "+test=resets +period_ns=8.0",
      "+test=tap,tap_states,sample_preload,extest,sample_traffic +period_ns=8.0",
      "+test=bist +period_ns=8.0",
      "+test=bist_fault +sram_fault=u_partition0.u_bank1:341:5:1,u_partition1.u_bank2:170:30:0,u_partition2.u_bank3:300:2:0,u_partition2.u_bank3:77:17:1,u_partition3.u_bank0:438:0:0,u_partition3.u_bank2:511:31:1 +period_ns=8.0",
      "+test=scan +period_ns=8.0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/meltwater_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/grade_125mhz/lane_partition_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
