// Doorbell intake: range check and a small queue toward the slot-A arbiter.
// Every doorbell taken on the port raises doorbell_accepted in the next cycle,
// valid or not, and an out-of-range doorbell is counted as dropped and never
// queued. The port is not ready while a ring-empty update is at C4, because
// the registered flag could not reach that update in time. The queue's head
// and its fill flags are registers, so that the arbiter's request and the
// doorbell fields leave flops on their way from the east edge.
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

  output logic        head_valid,
  output logic [5:0]  head_slot,
  output logic [4:0]  head_target,
  output logic [15:0] head_stream,
  input  logic        head_pop
);

  localparam int QUEUE_DEPTH = 4;
  localparam int INDEX_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam int ENTRY_WIDTH = 27;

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
  logic [ENTRY_WIDTH-1:0] doorbell_word;
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [COUNT_WIDTH-1:0] count;
  logic                   pop;

  assign doorbell_word = {db_data[31:16], db_data[13:8], db_data[4:0]};
  assign pop = head_pop && head_valid;

  // The fill flags are worked out for both outcomes of the pop, which comes
  // late from the arbiter, and the pop picks one last.
  logic head_valid_kept;
  logic head_valid_popped;
  logic not_full_kept;

  assign head_valid_kept = head_valid || push;
  assign head_valid_popped = count > COUNT_WIDTH'(1) || push;
  assign not_full_kept = count < COUNT_WIDTH'(QUEUE_DEPTH - 1) || (count == COUNT_WIDTH'(QUEUE_DEPTH - 1) && !push);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      count <= '0;
      write_index <= '0;
      read_index <= '0;
      head_valid <= 1'b0;
      not_full <= 1'b1;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
      head_valid <= pop ? head_valid_popped : head_valid_kept;
      not_full <= pop || not_full_kept;
    end
  end

  // The entry at write_index is free whenever db_ready is high, so every
  // doorbell taken is written there and only the range check decides whether
  // the write index moves. This keeps the decode of db_data off the enables.
  always_ff @(posedge clk) begin
    if (doorbell_taken) begin
      entries[write_index] <= doorbell_word;
    end
  end

  // Head register
  // It holds the entry at read_index while the queue is not empty. A pop
  // loads the next entry, or the doorbell taken in the same cycle when no
  // other entry is left, and an empty queue loads the doorbell taken.
  logic [ENTRY_WIDTH-1:0] head;

  always_ff @(posedge clk) begin
    if (pop) begin
      head <= count > COUNT_WIDTH'(1) ? entries[read_index + 1'b1] : doorbell_word;
    end else if (!head_valid && doorbell_taken) begin
      head <= doorbell_word;
    end
  end

  assign {head_stream, head_slot, head_target} = head;

endmodule
