// Completion and host-credit intake.
// A word is registered, then either adds its credits to its port's host-credit
// count or looks its tag up in the port's tracker. Ring-empty results return
// three cycles after the word was taken and wait in a small queue for slot A,
// and queue room is reserved for every ring-empty lookup on its way.
module completion_intake (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             init_done,
  input  logic             doorbell_accepted,

  input  logic             cpl_valid,
  // Bits [31:16] are reserved.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      cpl_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             cpl_ready,

  // host credits
  output logic [3:0][7:0]  host_credits,
  output logic [3:0][7:0]  host_returned,
  output logic [3:0][8:0]  host_sum,
  output logic [3:0][4:0]  return_credits,
  input  logic             grant_valid,
  input  logic [1:0]       grant_port,
  input  logic [4:0]       grant_length,

  // tracker lookups
  output logic [3:0]       lookup_valid,
  output logic [5:0]       lookup_tag,
  output logic             lookup_ring_empty,
  input  logic [3:0]       read_ready,
  input  logic [3:0]       result_valid,
  input  logic [3:0][10:0] result_index,
  input  logic [3:0]       result_flagged,

  // ring-empty updates toward slot A
  output logic             update_push,
  output logic             update_more,
  output logic [10:0]      update_index,
  output logic             update_flagged,
  input  logic             update_pop
);

  localparam int QUEUE_DEPTH = 4;
  localparam int INDEX_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  // Input register
  logic       word_valid;
  logic       word_credit_return;
  logic [1:0] word_port;
  logic [5:0] word_tag;
  logic       word_ring_empty;
  logic [4:0] word_credits;
  logic       word_stall;
  logic       word_advance;
  logic       accept;

  logic [COUNT_WIDTH-1:0] queue_count;
  logic                   lookup_second;
  logic                   lookup_third;
  logic [COUNT_WIDTH+1:0] reserved;

  // Room is counted from registers only and ignores this cycle's pop.
  assign reserved = (COUNT_WIDTH+2)'(queue_count)
                  + (COUNT_WIDTH+2)'(word_valid && !word_credit_return && word_ring_empty)
                  + (COUNT_WIDTH+2)'(lookup_second)
                  + (COUNT_WIDTH+2)'(lookup_third);

  assign word_stall = word_valid && !word_credit_return && word_ring_empty && !read_ready[word_port];
  assign word_advance = word_valid && !word_stall;
  assign cpl_ready = init_done && !word_stall && reserved < (COUNT_WIDTH+2)'(QUEUE_DEPTH);
  assign accept = cpl_valid && cpl_ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end else if (accept) begin
      word_valid <= 1'b1;
    end else if (word_advance) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      word_credit_return <= cpl_data[0];
      word_port <= cpl_data[2:1];
      word_tag <= cpl_data[8:3];
      word_ring_empty <= cpl_data[10:9] == 2'd1;
      word_credits <= cpl_data[15:11];
    end
  end

  // Tracker lookup
  always_comb begin
    lookup_valid = '0;
    lookup_valid[word_port] = word_advance && !word_credit_return;
  end

  assign lookup_tag = word_tag;
  assign lookup_ring_empty = word_ring_empty;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lookup_second <= 1'b0;
      lookup_third <= 1'b0;
    end else begin
      lookup_second <= word_advance && !word_credit_return && word_ring_empty;
      lookup_third <= lookup_second;
    end
  end

  // Host credits
  // A return and a grant on one port in one cycle both apply, and the sum
  // saturates at 255. The next count is worked out with and without the
  // grant on grant_port, so that grant_valid, which waits on the pipeline's
  // freeze, selects last. The scheduler's credit compares take the sum
  // before the saturation and the credits of the return.
  logic [3:0][8:0] returned_sum;
  logic [3:0][8:0] granted_sum;
  logic [3:0][7:0] host_granted;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      return_credits[p] = '0;
      returned_sum[p] = {1'b0, host_credits[p]};
      if (word_advance && word_credit_return && word_port == 2'(p)) begin
        return_credits[p] = word_credits;
        returned_sum[p] = returned_sum[p] + 9'(word_credits);
      end
      granted_sum[p] = returned_sum[p];
      if (grant_port == 2'(p)) begin
        granted_sum[p] = granted_sum[p] - 9'(grant_length);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      host_returned[p] = returned_sum[p] > 9'd255 ? 8'd255 : 8'(returned_sum[p]);
      host_granted[p] = granted_sum[p] > 9'd255 ? 8'd255 : 8'(granted_sum[p]);
    end
  end

  assign host_sum = returned_sum;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      host_credits <= '0;
    end else if (grant_valid) begin
      host_credits <= host_granted;
    end else begin
      host_credits <= host_returned;
    end
  end

  // Ring-empty update queue
  logic [10:0]            result_index_any;
  logic                   result_flagged_any;
  logic                   push;
  logic                   pop;
  logic [10:0]            queue_index [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]       queue_flagged;
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;

  always_comb begin
    result_index_any = '0;
    result_flagged_any = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (result_valid[p]) begin
        result_index_any = result_index_any | result_index[p];
        result_flagged_any = result_flagged_any | result_flagged[p];
      end
    end
  end

  // The arbiter keeps the queue's non-empty flag beside its choice, from the
  // push and the fill given here, and pops only a queue that holds an entry.
  assign push = |result_valid;
  assign pop = update_pop;
  assign update_push = push;
  assign update_more = queue_count > COUNT_WIDTH'(1);
  assign update_index = queue_index[read_index];
  assign update_flagged = queue_flagged[read_index];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      queue_count <= '0;
      write_index <= '0;
      read_index <= '0;
      queue_flagged <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      if (push && !pop) begin
        queue_count <= queue_count + 1'b1;
      end else if (pop && !push) begin
        queue_count <= queue_count - 1'b1;
      end
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        if (push && write_index == INDEX_WIDTH'(e)) begin
          queue_flagged[e] <= result_flagged_any || doorbell_accepted;
        end else if (doorbell_accepted) begin
          queue_flagged[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_index[write_index] <= result_index_any;
    end
  end

endmodule
