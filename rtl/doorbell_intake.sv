// Doorbell intake: range check and a small queue toward the slot-A arbiter.
// Every doorbell taken on the port raises doorbell_accepted in the next cycle,
// valid or not, and an out-of-range doorbell is counted as dropped and never
// queued. The port is not ready while a ring-empty update is at C4, because
// the registered flag could not reach that update in time. The arbiter keeps
// the queue's non-empty flag beside its choice, from the push and the fill
// given here, and pops only a queue that holds an entry.
module doorbell_intake (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        init_done,
  input  logic        ring_empty_at_c4,

  input  logic        db_valid,
  input  logic [31:0] db_data,
  output logic        db_ready,

  output logic        doorbell_accepted,
  output logic        doorbell_dropped,

  output logic        head_push,
  output logic        head_more,
  output logic [5:0]  head_slot,
  output logic [4:0]  head_target,
  output logic [7:0]  head_banks,
  output logic [15:0] head_stream,
  input  logic        head_pop
);

  localparam int QUEUE_DEPTH = 4;
  localparam int INDEX_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam int ENTRY_WIDTH = 35;

  // Range check
  logic doorbell_in_range;
  logic doorbell_taken;
  logic push;
  logic not_full;

  assign doorbell_in_range = db_data[7:5] == 3'd0 && db_data[4:0] != 5'd0 && db_data[15:14] == 2'd0;

  assign db_ready = init_done && not_full && !ring_empty_at_c4;
  assign doorbell_taken = db_valid && db_ready;
  assign push = doorbell_taken && doorbell_in_range;

  // Accepted flag, registered at the port
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      doorbell_accepted <= 1'b0;
      doorbell_dropped <= 1'b0;
    end else begin
      doorbell_accepted <= doorbell_taken;
      doorbell_dropped <= doorbell_taken && !doorbell_in_range;
    end
  end

  // Queue
  logic [ENTRY_WIDTH-1:0] entries [QUEUE_DEPTH];
  logic [7:0]             doorbell_banks;
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [COUNT_WIDTH-1:0] count;

  assign head_push = push;
  assign head_more = count > COUNT_WIDTH'(1);

  // The not-full flag is worked out for both outcomes of the pop, which comes
  // late from the arbiter, and the pop picks one last.
  logic not_full_kept;

  assign not_full_kept = count < COUNT_WIDTH'(QUEUE_DEPTH - 1) || (count == COUNT_WIDTH'(QUEUE_DEPTH - 1) && !push);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      count <= '0;
      write_index <= '0;
      read_index <= '0;
      not_full <= 1'b1;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (head_pop) begin
        read_index <= read_index + 1'b1;
      end
      if (push && !head_pop) begin
        count <= count + 1'b1;
      end else if (head_pop && !push) begin
        count <= count - 1'b1;
      end
      not_full <= head_pop || not_full_kept;
    end
  end

  // Each entry keeps its context's bank one-hot, so that the arbiter does not
  // decode it after the long way from the east edge.
  assign doorbell_banks = 8'(1) << (db_data[2:0] ^ db_data[10:8]);

  // The entry at write_index is free whenever db_ready is high, so every
  // doorbell taken is written there and only the range check decides whether
  // the write index moves. This keeps the decode of db_data off the enables.
  always_ff @(posedge clk) begin
    if (doorbell_taken) begin
      entries[write_index] <= {doorbell_banks, db_data[31:16], db_data[13:8], db_data[4:0]};
    end
  end

  assign {head_banks, head_stream, head_slot, head_target} = entries[read_index];

endmodule
