module readout_merge
  import meltwater_pkg::*;
(
  input  logic                                   clock,
  input  logic                                   reset_n,

  input  logic [PARTITIONS-1:0][READOUT_BITS-1:0] partition_data,
  input  logic [PARTITIONS-1:0]                  partition_valid,
  input  logic [PARTITIONS-1:0]                  partition_last,
  output logic [PARTITIONS-1:0]                  partition_ready,

  output logic [READOUT_BITS-1:0]                readout_data,
  output logic                                   readout_valid,
  output logic                                   readout_last,
  input  logic                                   readout_ready,

  output logic                                   frame_sent
);

  localparam int DEPTH = 3;

  logic [1:0]              grant;
  logic [9:0]              grant_count;
  logic                    permit;
  logic                    unanswered;
  logic [1:0]              ready_source;
  logic [1:0]              previous_source;
  logic                    permit_arriving;
  logic [1:0]              source;
  logic [READOUT_BITS-1:0] in_data;
  logic                    in_last;
  logic                    push;
  logic                    load;
  logic                    keep;
  logic                    pop;
  logic [1:0]              count;
  logic [1:0]              count_next;
  logic [1:0]              write_pointer;
  logic [1:0]              read_pointer;
  logic [READOUT_BITS-1:0] slot_data [DEPTH];
  logic [DEPTH-1:0]        slot_last;
  logic                    permit_previous;
  logic [2:0]              reserved;

  // beats in turn
  // a partition sends one beat two cycles after each cycle in which its ready is high, so every
  // arriving beat is taken from the partition that was permitted two cycles before
  assign in_data = partition_data[source];
  assign push = permit_arriving && partition_valid[source];
  assign in_last = partition_last[source] && (source == 2'd3);

  // queue behind the output register, bypassed while empty
  assign load = !readout_valid || readout_ready;
  assign keep = push && !(load && count == 2'd0);
  assign pop = load && (count != 2'd0);

  always_comb begin
    count_next = count;
    if (keep && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !keep) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      count <= 2'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else begin
      count <= count_next;
      if (keep) begin
        write_pointer <= (write_pointer == 2'(DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'(DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
    end
  end

  // the free slot is written every cycle, so the beat's valid only moves the pointers
  always_ff @(posedge clock) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (count != 2'(DEPTH) && write_pointer == 2'(slot)) begin
        slot_data[slot] <= in_data;
        slot_last[slot] <= in_last;
      end
    end
  end

  // ready to the partitions, registered
  // Ready goes out only while the queue has room for every beat in flight. The grant moves on
  // once the current partition's 1,024 beats are taken or permitted, so the next partition's
  // first beat follows its last without a gap. A permit that finds no beat (before the first beat
  // of a readout) is given back to the partition that it went to.
  assign reserved = {1'b0, count_next} + {2'b00, |partition_ready} + {2'b00, permit_previous};
  assign permit = (reserved < 3'(DEPTH));
  assign unanswered = permit_arriving && !partition_valid[source] && (source == grant);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      grant <= 2'd0;
      grant_count <= 10'd0;
    end else if (permit && !unanswered) begin
      grant_count <= grant_count + 10'd1;
      if (grant_count == 10'd1023) begin
        grant <= grant + 2'd1;
      end
    end else if (unanswered && !permit) begin
      grant_count <= grant_count - 10'd1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      partition_ready <= '0;
      permit_previous <= 1'b0;
      permit_arriving <= 1'b0;
      ready_source <= 2'd0;
      previous_source <= 2'd0;
      source <= 2'd0;
    end else begin
      for (int q = 0; q < PARTITIONS; q++) begin
        partition_ready[q] <= permit && (grant == 2'(q));
      end
      ready_source <= grant;
      permit_previous <= |partition_ready;
      previous_source <= ready_source;
      permit_arriving <= permit_previous;
      source <= previous_source;
    end
  end

  // output register at the pins
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      readout_valid <= 1'b0;
      readout_last <= 1'b0;
    end else if (load) begin
      readout_valid <= (count != 2'd0) || push;
      readout_last <= (count != 2'd0) ? slot_last[read_pointer] : (push && in_last);
    end
  end

  always_ff @(posedge clock) begin
    if (load) begin
      readout_data <= (count != 2'd0) ? slot_data[read_pointer] : in_data;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_sent <= 1'b0;
    end else begin
      frame_sent <= readout_valid && readout_ready && readout_last;
    end
  end

endmodule
