module meltwater
  import meltwater_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic [LANE_BITS-1:0]   lane0_data,
  input  logic                   lane0_valid,
  output logic                   lane0_ready,
  input  logic [LANE_BITS-1:0]   lane1_data,
  input  logic                   lane1_valid,
  output logic                   lane1_ready,
  input  logic [LANE_BITS-1:0]   lane2_data,
  input  logic                   lane2_valid,
  output logic                   lane2_ready,
  input  logic [LANE_BITS-1:0]   lane3_data,
  input  logic                   lane3_valid,
  output logic                   lane3_ready,

  output logic [READOUT_BITS-1:0] readout_data,
  output logic                   readout_valid,
  output logic                   readout_last,
  input  logic                   readout_ready,

  input  logic                   fabric_clk,
  input  logic                   fabric_rst_n,
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata,
  output logic                   irq,

  input  logic                   tck,
  input  logic                   tms,
  input  logic                   tdi,
  input  logic                   trst_n,
  output logic                   tdo,
  output logic                   tdo_en,

  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [TOP_CHAINS-1:0]  scan_in,
  output logic [TOP_CHAINS-1:0]  scan_out
);

  logic                                    core_clock;
  logic                                    fabric_clock;
  logic                                    core_reset_n;
  logic                                    fabric_reset_n;

  logic [PARTITIONS-1:0][LANE_BITS-1:0]    laneq_data;
  logic [PARTITIONS-1:0]                   laneq_valid;
  logic [PARTITIONS-1:0]                   laneq_ready;
  logic [PARTITIONS-1:0]                   laneq_ready_core;
  logic [PARTITIONS-1:0][LANE_BITS-1:0]    lane_data;
  logic [PARTITIONS-1:0]                   lane_valid;
  logic [PARTITIONS-1:0]                   lane_credit;

  logic [PARTITIONS-1:0][READOUT_BITS-1:0] partition_readout_data;
  logic [PARTITIONS-1:0]                   partition_readout_valid;
  logic [PARTITIONS-1:0]                   partition_readout_last;
  logic [PARTITIONS-1:0]                   partition_readout_ready;
  logic                                    frame_sent;
  logic [READOUT_BITS-1:0]                 readout_data_core;
  logic                                    readout_valid_core;
  logic                                    readout_last_core;

  logic [PARTITIONS-1:0]                   cmd_valid;
  logic [PARTITIONS-1:0][2:0]              cmd_op;
  logic [PARTITIONS-1:0][2:0]              cfg_rice_k;
  logic [PARTITIONS-1:0][15:0]             cfg_frames;
  logic [PARTITIONS-1:0]                   status_done;
  logic [PARTITIONS-1:0]                   status_frame;
  logic [PARTITIONS-1:0]                   status_overrun;
  logic [PARTITIONS-1:0][BANKS-1:0]        status_bist_fail;
  logic [PARTITIONS-1:0][BANKS*BANK_WORD_BITS-1:0] status_bist_address;

  logic [3:0]                              start;
  logic [2:0]                              config_rice_k;
  logic [15:0]                             config_frames;
  logic                                    busy;
  logic [2:0]                              operation;
  logic [15:0]                             frames_summed;
  logic [PARTITIONS-1:0]                   overrun;
  logic                                    bist_done;
  logic                                    tap_request;
  logic                                    tap_acknowledge;
  logic                                    cause_request;
  logic [5:0]                              cause;
  logic                                    cause_acknowledge;

  logic                                    request;
  logic [4:0]                              request_index;
  logic                                    request_write;
  logic [31:0]                             request_data;
  logic                                    request_seen;
  logic                                    acknowledge;
  logic                                    acknowledge_error;
  logic [31:0]                             read_data;
  logic                                    ahb_hreadyout_core;
  logic                                    ahb_hresp_core;
  logic [31:0]                             ahb_hrdata_core;
  logic                                    irq_core;

  logic                                    boundary_capture;
  logic                                    boundary_shift;
  logic                                    boundary_update;
  logic                                    boundary_clear;
  logic                                    boundary_extest;
  logic                                    boundary_tdo;

  // clocks and resets
  clock_mux u_core_clock_mux (
    .clock0(core_clk),
    .clock1(tck),
    .select(scan_mode),
    .clock_out(core_clock)
  );

  clock_mux u_fabric_clock_mux (
    .clock0(fabric_clk),
    .clock1(tck),
    .select(scan_mode),
    .clock_out(fabric_clock)
  );

  reset_sync u_core_reset_sync (
    .clock(core_clock),
    .reset_in_n(core_rst_n),
    .scan_mode(scan_mode),
    .reset_out_n(core_reset_n)
  );

  reset_sync u_fabric_reset_sync (
    .clock(fabric_clock),
    .reset_in_n(fabric_rst_n),
    .scan_mode(scan_mode),
    .reset_out_n(fabric_reset_n)
  );

  // chains are stitched in layout
  assign scan_out = '0;

  // lanes
  assign laneq_data = {lane3_data, lane2_data, lane1_data, lane0_data};
  assign laneq_valid = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};
  assign lane0_ready = laneq_ready[0];
  assign lane1_ready = laneq_ready[1];
  assign lane2_ready = laneq_ready[2];
  assign lane3_ready = laneq_ready[3];

  for (genvar q = 0; q < PARTITIONS; q++) begin : g_lane
    lane_elastic_buffer u_lane_elastic_buffer (
      .clock(core_clock),
      .reset_n(core_reset_n),
      .laneq_data(laneq_data[q]),
      .laneq_valid(laneq_valid[q]),
      .laneq_ready(laneq_ready_core[q]),
      .lane_data(lane_data[q]),
      .lane_valid(lane_valid[q]),
      .lane_credit(lane_credit[q])
    );
  end

  // partitions
  lane_partition u_partition0 (
    .core_clk(core_clock),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(),
    .lane_data(lane_data[0]),
    .lane_valid(lane_valid[0]),
    .lane_credit(lane_credit[0]),
    .readout_data(partition_readout_data[0]),
    .readout_valid(partition_readout_valid[0]),
    .readout_last(partition_readout_last[0]),
    .readout_ready(partition_readout_ready[0]),
    .cmd_valid(cmd_valid[0]),
    .cmd_op(cmd_op[0]),
    .cfg_rice_k(cfg_rice_k[0]),
    .cfg_frames(cfg_frames[0]),
    .status_busy(),
    .status_done(status_done[0]),
    .status_frame(status_frame[0]),
    .status_overrun(status_overrun[0]),
    .status_bist_fail(status_bist_fail[0]),
    .status_bist_address(status_bist_address[0])
  );

  lane_partition u_partition1 (
    .core_clk(core_clock),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(),
    .lane_data(lane_data[1]),
    .lane_valid(lane_valid[1]),
    .lane_credit(lane_credit[1]),
    .readout_data(partition_readout_data[1]),
    .readout_valid(partition_readout_valid[1]),
    .readout_last(partition_readout_last[1]),
    .readout_ready(partition_readout_ready[1]),
    .cmd_valid(cmd_valid[1]),
    .cmd_op(cmd_op[1]),
    .cfg_rice_k(cfg_rice_k[1]),
    .cfg_frames(cfg_frames[1]),
    .status_busy(),
    .status_done(status_done[1]),
    .status_frame(status_frame[1]),
    .status_overrun(status_overrun[1]),
    .status_bist_fail(status_bist_fail[1]),
    .status_bist_address(status_bist_address[1])
  );

  lane_partition u_partition2 (
    .core_clk(core_clock),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(),
    .lane_data(lane_data[2]),
    .lane_valid(lane_valid[2]),
    .lane_credit(lane_credit[2]),
    .readout_data(partition_readout_data[2]),
    .readout_valid(partition_readout_valid[2]),
    .readout_last(partition_readout_last[2]),
    .readout_ready(partition_readout_ready[2]),
    .cmd_valid(cmd_valid[2]),
    .cmd_op(cmd_op[2]),
    .cfg_rice_k(cfg_rice_k[2]),
    .cfg_frames(cfg_frames[2]),
    .status_busy(),
    .status_done(status_done[2]),
    .status_frame(status_frame[2]),
    .status_overrun(status_overrun[2]),
    .status_bist_fail(status_bist_fail[2]),
    .status_bist_address(status_bist_address[2])
  );

  lane_partition u_partition3 (
    .core_clk(core_clock),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(),
    .lane_data(lane_data[3]),
    .lane_valid(lane_valid[3]),
    .lane_credit(lane_credit[3]),
    .readout_data(partition_readout_data[3]),
    .readout_valid(partition_readout_valid[3]),
    .readout_last(partition_readout_last[3]),
    .readout_ready(partition_readout_ready[3]),
    .cmd_valid(cmd_valid[3]),
    .cmd_op(cmd_op[3]),
    .cfg_rice_k(cfg_rice_k[3]),
    .cfg_frames(cfg_frames[3]),
    .status_busy(),
    .status_done(status_done[3]),
    .status_frame(status_frame[3]),
    .status_overrun(status_overrun[3]),
    .status_bist_fail(status_bist_fail[3]),
    .status_bist_address(status_bist_address[3])
  );

  // readout
  readout_merge u_readout_merge (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .partition_data(partition_readout_data),
    .partition_valid(partition_readout_valid),
    .partition_last(partition_readout_last),
    .partition_ready(partition_readout_ready),
    .readout_data(readout_data_core),
    .readout_valid(readout_valid_core),
    .readout_last(readout_last_core),
    .readout_ready(readout_ready),
    .frame_sent(frame_sent)
  );

  // sequencing
  frame_sequencer u_frame_sequencer (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .start(start),
    .config_rice_k(config_rice_k),
    .config_frames(config_frames),
    .tap_request(tap_request),
    .tap_acknowledge(tap_acknowledge),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cfg_rice_k(cfg_rice_k),
    .cfg_frames(cfg_frames),
    .partition_done(status_done),
    .partition_frame(status_frame),
    .partition_overrun(status_overrun),
    .frame_sent(frame_sent),
    .busy(busy),
    .operation(operation),
    .frames_summed(frames_summed),
    .overrun(overrun),
    .bist_done(bist_done),
    .cause_request(cause_request),
    .cause(cause),
    .cause_acknowledge(cause_acknowledge)
  );

  // registers
  register_file u_register_file (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .request(request),
    .request_index(request_index),
    .request_write(request_write),
    .request_data(request_data),
    .request_seen(request_seen),
    .acknowledge(acknowledge),
    .acknowledge_error(acknowledge_error),
    .read_data(read_data),
    .start(start),
    .config_rice_k(config_rice_k),
    .config_frames(config_frames),
    .busy(busy),
    .operation(operation),
    .frames_summed(frames_summed),
    .overrun(overrun),
    .bist_done(bist_done),
    .bist_fail(status_bist_fail),
    .bist_address(status_bist_address)
  );

  ahb_slave u_ahb_slave (
    .clock(fabric_clock),
    .reset_n(fabric_reset_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout_core),
    .ahb_hresp(ahb_hresp_core),
    .ahb_hrdata(ahb_hrdata_core),
    .irq(irq_core),
    .core_reset_n(core_reset_n),
    .request(request),
    .request_index(request_index),
    .request_write(request_write),
    .request_data(request_data),
    .request_seen(request_seen),
    .acknowledge(acknowledge),
    .acknowledge_error(acknowledge_error),
    .read_data(read_data),
    .cause_request(cause_request),
    .cause(cause),
    .cause_acknowledge(cause_acknowledge)
  );

  // test access port
  jtag_tap u_jtag_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .boundary_capture(boundary_capture),
    .boundary_shift(boundary_shift),
    .boundary_update(boundary_update),
    .boundary_clear(boundary_clear),
    .boundary_extest(boundary_extest),
    .boundary_tdo(boundary_tdo),
    .bist_request(tap_request),
    .bist_acknowledge(tap_acknowledge),
    .status_busy(busy),
    .status_done(bist_done),
    .status_fail(status_bist_fail)
  );

  // boundary scan, whose input cells only tap the pins
  boundary_scan_register u_boundary_scan (
    .tck(tck),
    .trst_n(trst_n),
    .tdi(tdi),
    .tdo(boundary_tdo),
    .capture(boundary_capture),
    .shift(boundary_shift),
    .update(boundary_update),
    .clear(boundary_clear),
    .extest(boundary_extest),
    .laneq_data(laneq_data),
    .laneq_valid(laneq_valid),
    .laneq_ready_core(laneq_ready_core),
    .laneq_ready(laneq_ready),
    .readout_data_core(readout_data_core),
    .readout_valid_core(readout_valid_core),
    .readout_last_core(readout_last_core),
    .readout_data(readout_data),
    .readout_valid(readout_valid),
    .readout_last(readout_last),
    .readout_ready(readout_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout_core(ahb_hreadyout_core),
    .ahb_hresp_core(ahb_hresp_core),
    .ahb_hrdata_core(ahb_hrdata_core),
    .irq_core(irq_core),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq(irq)
  );

endmodule
