module jtag_tap
  import meltwater_pkg::*;
(
  input  logic                        tck,
  input  logic                        trst_n,
  input  logic                        tms,
  input  logic                        tdi,
  output logic                        tdo,
  output logic                        tdo_en,

  output logic                        boundary_capture,
  output logic                        boundary_shift,
  output logic                        boundary_update,
  output logic                        boundary_clear,
  output logic                        boundary_extest,
  input  logic                        boundary_tdo,

  output logic                        bist_request,
  input  logic                        bist_acknowledge,
  input  logic                        status_busy,
  input  logic                        status_done,
  input  logic [PARTITIONS*BANKS-1:0] status_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IR_EXTEST = 4'b0000;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SAMPLE_PRELOAD = 4'b0010;
  localparam logic [3:0] IR_BIST_START = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h0000_1001;
  localparam int STATUS_BITS = PARTITIONS * BANKS + 2;

  tap_state_t                  state;
  tap_state_t                  state_next;
  logic [3:0]                  instruction;
  logic [3:0]                  instruction_shift;
  logic [31:0]                 data_shift;
  logic [31:0]                 data_shift_next;
  logic                        acknowledge_sync;
  logic                        busy_sync;
  logic                        done_sync;
  logic [PARTITIONS*BANKS-1:0] fail_sync;
  logic                        boundary_select;

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  // trst_n is released without a synchronizer, so the first tck edge after it rises moves the TAP
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= IR_IDCODE;
      instruction <= IR_IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        instruction_shift <= 4'b0001;
      end else if (state == SHIFT_IR) begin
        instruction_shift <= {tdi, instruction_shift[3:1]};
      end
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= instruction_shift;
      end
    end
  end

  // data registers share one shift register, entered at the top bit of the selected length
  always_comb begin
    data_shift_next = data_shift;
    if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE: data_shift_next = IDCODE_VALUE;
        IR_BIST_STATUS: data_shift_next = {14'd0, done_sync, busy_sync, fail_sync};
        default: data_shift_next = '0;
      endcase
    end else if (state == SHIFT_DR) begin
      data_shift_next = {1'b0, data_shift[31:1]};
      case (instruction)
        IR_IDCODE: data_shift_next[31] = tdi;
        IR_BIST_STATUS: data_shift_next[STATUS_BITS-1] = tdi;
        default: data_shift_next[0] = tdi;
      endcase
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else begin
      data_shift <= data_shift_next;
    end
  end

  // EXTEST has a flop of its own, so that the pins' select never glitches. It changes on the
  // falling edge in Update-IR and in Test-Logic-Reset, with the update stages, as IEEE 1149.1
  // latches an instruction
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      boundary_extest <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      boundary_extest <= 1'b0;
    end else if (state == UPDATE_IR) begin
      boundary_extest <= (instruction_shift == IR_EXTEST);
    end
  end

  // boundary-scan control
  assign boundary_select = (instruction == IR_EXTEST) || (instruction == IR_SAMPLE_PRELOAD);
  assign boundary_capture = (state == CAPTURE_DR) && boundary_select;
  assign boundary_shift = (state == SHIFT_DR) && boundary_select;
  assign boundary_update = (state == UPDATE_DR) && boundary_select;
  assign boundary_clear = (state == TEST_LOGIC_RESET);

  // test data out on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR && boundary_select) begin
      tdo <= boundary_tdo;
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_en <= 1'b0;
    end else begin
      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

  // BIST start handshake to the core domain
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_request <= 1'b0;
    end else if (acknowledge_sync) begin
      bist_request <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_BIST_START && data_shift[0]) begin
      bist_request <= 1'b1;
    end
  end

  bit_sync u_acknowledge_sync (
    .clock(tck),
    .reset_n(trst_n),
    .data_in(bist_acknowledge),
    .data_out(acknowledge_sync)
  );

  // BIST status from the core domain
  // the fail bits change only while a BIST runs, so bit-wise synchronizers are enough once busy
  // has fallen
  bit_sync u_busy_sync (
    .clock(tck),
    .reset_n(trst_n),
    .data_in(status_busy),
    .data_out(busy_sync)
  );

  bit_sync u_done_sync (
    .clock(tck),
    .reset_n(trst_n),
    .data_in(status_done),
    .data_out(done_sync)
  );

  for (genvar bit_index = 0; bit_index < PARTITIONS * BANKS; bit_index++) begin : g_fail_sync
    bit_sync u_fail_sync (
      .clock(tck),
      .reset_n(trst_n),
      .data_in(status_fail[bit_index]),
      .data_out(fail_sync[bit_index])
    );
  end

endmodule
