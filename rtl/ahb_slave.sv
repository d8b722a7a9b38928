module ahb_slave (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  input  logic        core_reset_n,
  output logic        request,
  output logic [4:0]  request_index,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        request_seen,
  input  logic        acknowledge,
  input  logic        acknowledge_error,
  input  logic [31:0] read_data,

  input  logic        cause_request,
  input  logic [5:0]  cause,
  output logic        cause_acknowledge
);

  typedef enum logic [2:0] {
    RECOVER,
    IDLE,
    DECODE,
    REQUEST,
    WAIT,
    ERROR
  } state_t;

  localparam int REFUSED_BIT = 5;

  state_t      state;
  logic [1:0]  settle;
  logic        hreadyout_q;
  logic        hresp_q;
  logic        phase;
  logic        data_phase;
  logic [1:0]  ready_history;
  logic [11:0] address;
  logic        write;
  logic [2:0]  size;
  logic [9:0]  index;
  logic        core_register;
  logic        read_only;
  logic        irq_status_select;
  logic        irq_enable_select;
  logic        bad_access;
  logic        core_running;
  logic        request_seen_sync;
  logic        acknowledge_sync;
  logic        acknowledge_error_sync;
  logic        handshake_idle;
  logic        cause_request_sync;
  logic        cause_take;
  logic [5:0]  irq_status;
  logic [5:0]  irq_enable;
  logic [5:0]  irq_clear;
  logic [31:0] core_value;

  // crossings from the core domain
  // these synchronizers have no reset, so that right after a fabric reset they show the core's
  // real state and an old acknowledge is never taken for a new one
  bit_sync u_core_reset_sync (
    .clock(clock),
    .reset_n(1'b1),
    .data_in(core_reset_n),
    .data_out(core_running)
  );

  bit_sync u_request_seen_sync (
    .clock(clock),
    .reset_n(1'b1),
    .data_in(request_seen),
    .data_out(request_seen_sync)
  );

  bit_sync u_acknowledge_sync (
    .clock(clock),
    .reset_n(1'b1),
    .data_in(acknowledge),
    .data_out(acknowledge_sync)
  );

  bit_sync u_acknowledge_error_sync (
    .clock(clock),
    .reset_n(1'b1),
    .data_in(acknowledge_error),
    .data_out(acknowledge_error_sync)
  );

  bit_sync u_cause_request_sync (
    .clock(clock),
    .reset_n(1'b1),
    .data_in(cause_request),
    .data_out(cause_request_sync)
  );

  // address phase
  assign phase = ahb_hsel & ahb_htrans[1] & ahb_hready;

  // HREADY at the last two edges
  always_ff @(posedge clock) begin
    ready_history <= {ready_history[0], ahb_hready};
  end

  // Whether the data phase in progress is a NONSEQ or SEQ transfer to this slave. It has no
  // reset, so that at the end of a fabric reset alone only a held transfer gets the ERROR. While
  // the slave is in reset and sees the core in reset too, as at power-up, it is cleared at each
  // edge with HREADY low at that edge and the two before, so that the release starts from a known
  // value whatever HREADY did, and a transfer sampled in the reset's last edges keeps its ERROR.
  always_ff @(posedge clock) begin
    if (ahb_hready) begin
      data_phase <= phase;
    end else if (state == RECOVER && !core_running && ready_history == 2'b00) begin
      data_phase <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (phase) begin
      address <= ahb_haddr;
      write <= ahb_hwrite;
      size <= ahb_hsize;
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;

  // decode
  assign index = address[11:2];
  assign irq_status_select = (index == 10'd4);
  assign irq_enable_select = (index == 10'd5);
  assign core_register = (index <= 10'd3) || (index == 10'd6) || (index[9:4] == 6'd1);
  assign read_only = (index == 10'd0) || (index == 10'd3) || (index == 10'd6) || (index[9:4] == 6'd1);
  assign bad_access = (size != 3'b010) || (address[1:0] != 2'b00)
                    || !(core_register || irq_status_select || irq_enable_select)
                    || (write && read_only);

  // the first core request after a fabric reset waits three cycles, so that the answer to a
  // request cut off by the reset has come and gone before the lines are trusted
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      settle <= 2'd0;
    end else if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end
  end

  assign handshake_idle = (settle == 2'd3) && !request_seen_sync && !acknowledge_sync && !acknowledge_error_sync;

  // STATUS.refused lives in IRQ_STATUS
  always_comb begin
    core_value = read_data;
    if (request_index == 5'd3) begin
      core_value[4] = irq_status[REFUSED_BIT];
    end
  end

  // transfer
  // HREADYOUT is low from reset, so a transfer caught by the reset is stalled, and the release
  // gives it the two-cycle ERROR. Any other data phase, such as an IDLE's, gets OKAY.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= RECOVER;
      hreadyout_q <= 1'b0;
      hresp_q <= 1'b0;
      ahb_hrdata <= '0;
      request <= 1'b0;
    end else begin
      case (state)
        RECOVER, ERROR: begin
          if (ahb_hready) begin
            hresp_q <= 1'b0;
            if (phase) begin
              state <= DECODE;
            end else begin
              state <= IDLE;
              hreadyout_q <= 1'b1;
            end
          end else if (state == RECOVER && data_phase) begin
            state <= ERROR;
            hresp_q <= 1'b1;
          end else begin
            state <= IDLE;
            hreadyout_q <= 1'b1;
          end
        end
        IDLE: begin
          hresp_q <= 1'b0;
          if (phase) begin
            state <= DECODE;
            hreadyout_q <= 1'b0;
          end
        end
        DECODE: begin
          if (bad_access || (core_register && !core_running)) begin
            state <= ERROR;
            hresp_q <= 1'b1;
          end else if (core_register) begin
            state <= REQUEST;
          end else begin
            state <= IDLE;
            hreadyout_q <= 1'b1;
            if (!write) begin
              ahb_hrdata <= {26'd0, irq_status_select ? irq_status : irq_enable};
            end
          end
        end
        REQUEST: begin
          if (!core_running) begin
            state <= ERROR;
            hresp_q <= 1'b1;
          end else if (handshake_idle) begin
            state <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (acknowledge_error_sync) begin
            request <= 1'b0;
            state <= ERROR;
            hresp_q <= 1'b1;
          end else if (acknowledge_sync) begin
            request <= 1'b0;
            state <= IDLE;
            hreadyout_q <= 1'b1;
            if (!write) begin
              ahb_hrdata <= core_value;
            end
          end
        end
      endcase
    end
  end

  // request payload, held while the core may still sample it
  always_ff @(posedge clock) begin
    if (state == DECODE) begin
      request_data <= ahb_hwdata;
    end
  end

  always_ff @(posedge clock) begin
    if (state == REQUEST && handshake_idle) begin
      request_index <= address[6:2];
      request_write <= write;
    end
  end

  // interrupt register
  assign cause_take = cause_request_sync & ~cause_acknowledge;
  assign irq_clear = (state == DECODE && !bad_access && write && irq_status_select) ? ahb_hwdata[5:0] : 6'd0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cause_acknowledge <= 1'b0;
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      cause_acknowledge <= cause_request_sync;
      irq_status <= (irq_status & ~irq_clear) | (cause_take ? cause : 6'd0);
      if (state == DECODE && !bad_access && write && irq_enable_select) begin
        irq_enable <= ahb_hwdata[5:0];
      end
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
