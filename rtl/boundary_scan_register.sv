module boundary_scan_register
  import meltwater_pkg::*;
(
  input  logic                                 tck,
  input  logic                                 trst_n,
  input  logic                                 tdi,
  output logic                                 tdo,
  input  logic                                 capture,
  input  logic                                 shift,
  input  logic                                 update,
  input  logic                                 clear,
  input  logic                                 extest,

  input  logic [PARTITIONS-1:0][LANE_BITS-1:0] laneq_data,
  input  logic [PARTITIONS-1:0]                laneq_valid,
  input  logic [PARTITIONS-1:0]                laneq_ready_core,
  output logic [PARTITIONS-1:0]                laneq_ready,

  input  logic [READOUT_BITS-1:0]              readout_data_core,
  input  logic                                 readout_valid_core,
  input  logic                                 readout_last_core,
  output logic [READOUT_BITS-1:0]              readout_data,
  output logic                                 readout_valid,
  output logic                                 readout_last,
  input  logic                                 readout_ready,

  input  logic                                 ahb_hsel,
  input  logic [11:0]                          ahb_haddr,
  input  logic [1:0]                           ahb_htrans,
  input  logic                                 ahb_hwrite,
  input  logic [2:0]                           ahb_hsize,
  input  logic [31:0]                          ahb_hwdata,
  input  logic                                 ahb_hready,
  input  logic                                 ahb_hreadyout_core,
  input  logic                                 ahb_hresp_core,
  input  logic [31:0]                          ahb_hrdata_core,
  input  logic                                 irq_core,
  output logic                                 ahb_hreadyout,
  output logic                                 ahb_hresp,
  output logic [31:0]                          ahb_hrdata,
  output logic                                 irq
);

  // first cell of each group, west edge north to south, then south edge west to east
  localparam int CELLS = 290;
  localparam int IRQ_CELL = 0;
  localparam int HRDATA_CELL = 1;
  localparam int HRESP_CELL = 33;
  localparam int HREADYOUT_CELL = 34;
  localparam int HREADY_CELL = 35;
  localparam int HWDATA_CELL = 36;
  localparam int HSIZE_CELL = 68;
  localparam int HWRITE_CELL = 71;
  localparam int HTRANS_CELL = 72;
  localparam int HADDR_CELL = 74;
  localparam int HSEL_CELL = 86;
  localparam int LOW_LANES_CELL = 87;
  localparam int READOUT_VALID_CELL = 155;
  localparam int READOUT_LAST_CELL = 156;
  localparam int READOUT_READY_CELL = 157;
  localparam int READOUT_DATA_CELL = 158;
  localparam int HIGH_LANES_CELL = 222;
  localparam int LANE_CELLS = LANE_BITS + 2;

  // chain[i] is the shift stage of cell i
  logic [CELLS:0] chain;

  assign chain[CELLS] = tdi;
  assign tdo = chain[0];

  // AHB-Lite and irq
  boundary_scan_output_cell u_irq (
    .tck(tck),
    .trst_n(trst_n),
    .capture(capture),
    .shift(shift),
    .update(update),
    .clear(clear),
    .extest(extest),
    .shift_in(chain[IRQ_CELL+1]),
    .shift_out(chain[IRQ_CELL]),
    .core(irq_core),
    .pin(irq)
  );

  for (genvar position = 0; position < 32; position++) begin : g_hrdata
    boundary_scan_output_cell u_cell (
      .tck(tck),
      .trst_n(trst_n),
      .capture(capture),
      .shift(shift),
      .update(update),
      .clear(clear),
      .extest(extest),
      .shift_in(chain[HRDATA_CELL+position+1]),
      .shift_out(chain[HRDATA_CELL+position]),
      .core(ahb_hrdata_core[31-position]),
      .pin(ahb_hrdata[31-position])
    );
  end

  boundary_scan_output_cell u_hresp (
    .tck(tck),
    .trst_n(trst_n),
    .capture(capture),
    .shift(shift),
    .update(update),
    .clear(clear),
    .extest(extest),
    .shift_in(chain[HRESP_CELL+1]),
    .shift_out(chain[HRESP_CELL]),
    .core(ahb_hresp_core),
    .pin(ahb_hresp)
  );

  boundary_scan_output_cell u_hreadyout (
    .tck(tck),
    .trst_n(trst_n),
    .capture(capture),
    .shift(shift),
    .update(update),
    .clear(clear),
    .extest(extest),
    .shift_in(chain[HREADYOUT_CELL+1]),
    .shift_out(chain[HREADYOUT_CELL]),
    .core(ahb_hreadyout_core),
    .pin(ahb_hreadyout)
  );

  boundary_scan_input_cell u_hready (
    .tck(tck),
    .trst_n(trst_n),
    .capture(capture),
    .shift(shift),
    .shift_in(chain[HREADY_CELL+1]),
    .shift_out(chain[HREADY_CELL]),
    .pin(ahb_hready)
  );

  for (genvar position = 0; position < 32; position++) begin : g_hwdata
    boundary_scan_input_cell u_cell (
      .tck(tck),
      .trst_n(trst_n),
      .capture(capture),
      .shift(shift),
      .shift_in(chain[HWDATA_CELL+position+1]),
      .shift_out(chain[HWDATA_CELL+position]),
      .pin(ahb_hwdata[31-position])
    );
  end

  for (genvar position = 0; position < 3; position++) begin : g_hsize
    boundary_scan_input_cell u_cell (
      .tck(tck),
      .trst_n(trst_n),
      .capture(capture),
      .shift(shift),
      .shift_in(chain[HSIZE_CELL+position+1]),
      .shift_out(chain[HSIZE_CELL+position]),
      .pin(ahb_hsize[2-position])
    );
  end

  boundary_scan_input_cell u_hwrite (
    .tck(tck),
    .trst_n(trst_n),
    .capture(capture),
    .shift(shift),
    .shift_in(chain[HWRITE_CELL+1]),
    .shift_out(chain[HWRITE_CELL]),
    .pin(ahb_hwrite)
  );

  for (genvar position = 0; position < 2; position++) begin : g_htrans
    boundary_scan_input_cell u_cell (
      .tck(tck),
      .trst_n(trst_n),
      .capture(capture),
      .shift(shift),
      .shift_in(chain[HTRANS_CELL+position+1]),
      .shift_out(chain[HTRANS_CELL+position]),
      .pin(ahb_htrans[1-position])
    );
  end

  for (genvar position = 0; position < 12; position++) begin : g_haddr
    boundary_scan_input_cell u_cell (
      .tck(tck),
      .trst_n(trst_n),
      .capture(capture),
      .shift(shift),
      .shift_in(chain[HADDR_CELL+position+1]),
      .shift_out(chain[HADDR_CELL+position]),
      .pin(ahb_haddr[11-position])
    );
  end

  boundary_scan_input_cell u_hsel (
    .tck(tck),
    .trst_n(trst_n),
    .capture(capture),
    .shift(shift),
    .shift_in(chain[HSEL_CELL+1]),
    .shift_out(chain[HSEL_CELL]),
    .pin(ahb_hsel)
  );

  // lanes 0 and 1 west of the readout port, lanes 2 and 3 east of it
  for (genvar q = 0; q < PARTITIONS; q++) begin : g_lane
    localparam int FIRST = (q < 2) ? LOW_LANES_CELL + LANE_CELLS * q
                                   : HIGH_LANES_CELL + LANE_CELLS * (q - 2);

    boundary_scan_input_cell u_valid (
      .tck(tck),
      .trst_n(trst_n),
      .capture(capture),
      .shift(shift),
      .shift_in(chain[FIRST+1]),
      .shift_out(chain[FIRST]),
      .pin(laneq_valid[q])
    );

    boundary_scan_output_cell u_ready (
      .tck(tck),
      .trst_n(trst_n),
      .capture(capture),
      .shift(shift),
      .update(update),
      .clear(clear),
      .extest(extest),
      .shift_in(chain[FIRST+2]),
      .shift_out(chain[FIRST+1]),
      .core(laneq_ready_core[q]),
      .pin(laneq_ready[q])
    );

    for (genvar position = 0; position < LANE_BITS; position++) begin : g_data
      boundary_scan_input_cell u_cell (
        .tck(tck),
        .trst_n(trst_n),
        .capture(capture),
        .shift(shift),
        .shift_in(chain[FIRST+position+3]),
        .shift_out(chain[FIRST+position+2]),
        .pin(laneq_data[q][position])
      );
    end
  end

  // readout port
  boundary_scan_output_cell u_readout_valid (
    .tck(tck),
    .trst_n(trst_n),
    .capture(capture),
    .shift(shift),
    .update(update),
    .clear(clear),
    .extest(extest),
    .shift_in(chain[READOUT_VALID_CELL+1]),
    .shift_out(chain[READOUT_VALID_CELL]),
    .core(readout_valid_core),
    .pin(readout_valid)
  );

  boundary_scan_output_cell u_readout_last (
    .tck(tck),
    .trst_n(trst_n),
    .capture(capture),
    .shift(shift),
    .update(update),
    .clear(clear),
    .extest(extest),
    .shift_in(chain[READOUT_LAST_CELL+1]),
    .shift_out(chain[READOUT_LAST_CELL]),
    .core(readout_last_core),
    .pin(readout_last)
  );

  boundary_scan_input_cell u_readout_ready (
    .tck(tck),
    .trst_n(trst_n),
    .capture(capture),
    .shift(shift),
    .shift_in(chain[READOUT_READY_CELL+1]),
    .shift_out(chain[READOUT_READY_CELL]),
    .pin(readout_ready)
  );

  for (genvar position = 0; position < READOUT_BITS; position++) begin : g_readout_data
    boundary_scan_output_cell u_cell (
      .tck(tck),
      .trst_n(trst_n),
      .capture(capture),
      .shift(shift),
      .update(update),
      .clear(clear),
      .extest(extest),
      .shift_in(chain[READOUT_DATA_CELL+position+1]),
      .shift_out(chain[READOUT_DATA_CELL+position]),
      .core(readout_data_core[position]),
      .pin(readout_data[position])
    );
  end

endmodule
