{
  "top": "meltwater",
  "files": [
    "rtl/meltwater_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/bit_sync.sv",
    "rtl/lane_buffer.sv",
    "rtl/codeword_parser.sv",
    "rtl/prefix_sum.sv",
    "rtl/bank_router.sv",
    "rtl/bank_ram.sv",
    "rtl/accumulate_bank.sv",
    "rtl/mbist_controller.sv",
    "rtl/readout_engine.sv",
    "rtl/lane_partition.sv",
    "rtl/lane_elastic_buffer.sv",
    "rtl/readout_merge.sv",
    "rtl/frame_sequencer.sv",
    "rtl/register_file.sv",
    "rtl/ahb_slave.sv",
    "rtl/jtag_tap.sv",
    "rtl/boundary_scan_input_cell.sv",
    "rtl/boundary_scan_output_cell.sv",
    "rtl/boundary_scan_register.sv",
    "rtl/meltwater.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "fabric_clk",
      "period_ns": 15.15,
      "target_ns": 15.15
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "meltwater_tb",
    "files": [
      "tb/bank_write_log_pkg.sv",
      "tb/hit_latency_monitor.sv",
      "tb/meltwater_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random",
      "+test=format",
      "+test=boundary",
      "+test=saturate",
      "+test=ahb",
      "+test=resets",
      "+test=tap,tap_states,sample_preload,extest,sample_traffic",
      "+test=bist",
      "+test=bist_fault +sram_fault=u_partition0.u_bank1:341:5:1,u_partition1.u_bank2:170:30:0,u_partition2.u_bank3:300:2:0,u_partition2.u_bank3:77:17:1,u_partition3.u_bank0:438:0:0,u_partition3.u_bank2:511:31:1",
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/meltwater_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "lane_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/meltwater_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
