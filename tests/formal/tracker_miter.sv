// Original against mutated tracker region, on the global clock of a multiclock proof
module tracker_miter (
  input         clk,
  input         reset_n,
  input         init_done,
  input         doorbell_accepted,
  input         cpl_valid,
  input  [31:0] cpl_data,
  input         grant_valid,
  input  [1:0]  grant_port,
  input  [4:0]  grant_length,
  input         update_pop,
  input  [3:0]  other_read_ready,
  input  [3:0]  other_result_valid,
  input  [43:0] other_result_index,
  input  [3:0]  other_result_flagged,
  input  [3:0]  other_stale_completion,
  input  [27:0] other_free_count,
  input         alloc,
  input         store_select,
  input  [63:0] store_command,
  input         reg_req,
  input         reg_write,
  input  [11:0] reg_addr,
  input  [31:0] reg_wdata,
  input         context_taken,
  input         context_done,
  input  [47:0] context_rdata,
  input         count_valid,
  input  [1:0]  count_old_state,
  input  [1:0]  count_old_port,
  input  [1:0]  count_new_state,
  input  [1:0]  count_new_port,
  input         header_dropped,
  input         doorbell_dropped,
  input         drop_event
);

  // Outputs of each copy, in one vector
  localparam integer WIDTH = 1 + 32 + 32 + 36 + 20 + 4 + 6 + 1 + 1 + 1 + 11 + 1 + 6 + 7 + 1 + 32 + 1 + 1 + 11 + 48;

  wire [WIDTH-1:0] original;
  wire [WIDTH-1:0] mutant;

  wire [31:0] original_host_credits;
  wire [31:0] original_host_returned;
  wire [35:0] original_host_sum;
  wire [19:0] original_return_credits;
  wire [3:0]  original_lookup_valid;
  wire [5:0]  original_lookup_tag;
  wire [10:0] original_update_index;
  wire [5:0]  original_next_tag;
  wire [6:0]  original_free_count;
  wire [31:0] original_reg_rdata;
  wire [10:0] original_context_index;
  wire [47:0] original_context_wdata;
  wire        original_cpl_ready;
  wire        original_lookup_ring_empty;
  wire        original_update_push;
  wire        original_update_more;
  wire        original_update_flagged;
  wire        original_reg_ack;
  wire        original_context_valid;
  wire        original_context_write;

  wire [31:0] mutant_host_credits;
  wire [31:0] mutant_host_returned;
  wire [35:0] mutant_host_sum;
  wire [19:0] mutant_return_credits;
  wire [3:0]  mutant_lookup_valid;
  wire [5:0]  mutant_lookup_tag;
  wire [10:0] mutant_update_index;
  wire [5:0]  mutant_next_tag;
  wire [6:0]  mutant_free_count;
  wire [31:0] mutant_reg_rdata;
  wire [10:0] mutant_context_index;
  wire [47:0] mutant_context_wdata;
  wire        mutant_cpl_ready;
  wire        mutant_lookup_ring_empty;
  wire        mutant_update_push;
  wire        mutant_update_more;
  wire        mutant_update_flagged;
  wire        mutant_reg_ack;
  wire        mutant_context_valid;
  wire        mutant_context_write;

  tracker_region_original u_original (
    .clk(clk), .reset_n(reset_n), .init_done(init_done), .doorbell_accepted(doorbell_accepted),
    .cpl_valid(cpl_valid), .cpl_data(cpl_data), .cpl_ready(original_cpl_ready),
    .host_credits(original_host_credits), .host_returned(original_host_returned),
    .host_sum(original_host_sum), .return_credits(original_return_credits),
    .grant_valid(grant_valid), .grant_port(grant_port), .grant_length(grant_length),
    .lookup_valid(original_lookup_valid), .lookup_tag(original_lookup_tag),
    .lookup_ring_empty(original_lookup_ring_empty), .update_push(original_update_push),
    .update_more(original_update_more), .update_index(original_update_index),
    .update_flagged(original_update_flagged), .update_pop(update_pop),
    .other_read_ready(other_read_ready), .other_result_valid(other_result_valid),
    .other_result_index(other_result_index), .other_result_flagged(other_result_flagged),
    .other_stale_completion(other_stale_completion), .other_free_count(other_free_count),
    .alloc(alloc), .next_tag(original_next_tag), .free_count(original_free_count),
    .store_select(store_select), .store_command(store_command),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(original_reg_ack), .reg_rdata(original_reg_rdata),
    .context_valid(original_context_valid), .context_write(original_context_write),
    .context_index(original_context_index), .context_wdata(original_context_wdata),
    .context_taken(context_taken), .context_done(context_done), .context_rdata(context_rdata),
    .count_valid(count_valid), .count_old_state(count_old_state), .count_old_port(count_old_port),
    .count_new_state(count_new_state), .count_new_port(count_new_port),
    .header_dropped(header_dropped), .doorbell_dropped(doorbell_dropped), .drop_event(drop_event)
  );

  tracker_region_mutant u_mutant (
    .clk(clk), .reset_n(reset_n), .init_done(init_done), .doorbell_accepted(doorbell_accepted),
    .cpl_valid(cpl_valid), .cpl_data(cpl_data), .cpl_ready(mutant_cpl_ready),
    .host_credits(mutant_host_credits), .host_returned(mutant_host_returned),
    .host_sum(mutant_host_sum), .return_credits(mutant_return_credits),
    .grant_valid(grant_valid), .grant_port(grant_port), .grant_length(grant_length),
    .lookup_valid(mutant_lookup_valid), .lookup_tag(mutant_lookup_tag),
    .lookup_ring_empty(mutant_lookup_ring_empty), .update_push(mutant_update_push),
    .update_more(mutant_update_more), .update_index(mutant_update_index),
    .update_flagged(mutant_update_flagged), .update_pop(update_pop),
    .other_read_ready(other_read_ready), .other_result_valid(other_result_valid),
    .other_result_index(other_result_index), .other_result_flagged(other_result_flagged),
    .other_stale_completion(other_stale_completion), .other_free_count(other_free_count),
    .alloc(alloc), .next_tag(mutant_next_tag), .free_count(mutant_free_count),
    .store_select(store_select), .store_command(store_command),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(mutant_reg_ack), .reg_rdata(mutant_reg_rdata),
    .context_valid(mutant_context_valid), .context_write(mutant_context_write),
    .context_index(mutant_context_index), .context_wdata(mutant_context_wdata),
    .context_taken(context_taken), .context_done(context_done), .context_rdata(context_rdata),
    .count_valid(count_valid), .count_old_state(count_old_state), .count_old_port(count_old_port),
    .count_new_state(count_new_state), .count_new_port(count_new_port),
    .header_dropped(header_dropped), .doorbell_dropped(doorbell_dropped), .drop_event(drop_event)
  );

  assign original = {original_cpl_ready, original_host_credits, original_host_returned, original_host_sum,
                     original_return_credits, original_lookup_valid, original_lookup_tag, original_lookup_ring_empty,
                     original_update_push, original_update_more, original_update_index, original_update_flagged,
                     original_next_tag, original_free_count, original_reg_ack, original_reg_rdata,
                     original_context_valid, original_context_write, original_context_index, original_context_wdata};
  assign mutant = {mutant_cpl_ready, mutant_host_credits, mutant_host_returned, mutant_host_sum,
                   mutant_return_credits, mutant_lookup_valid, mutant_lookup_tag, mutant_lookup_ring_empty,
                   mutant_update_push, mutant_update_more, mutant_update_index, mutant_update_flagged,
                   mutant_next_tag, mutant_free_count, mutant_reg_ack, mutant_reg_rdata, mutant_context_valid,
                   mutant_context_write, mutant_context_index, mutant_context_wdata};

  // Inputs in one vector
  wire [306:0] inputs = {reset_n, init_done, doorbell_accepted, cpl_valid, cpl_data, grant_valid, grant_port,
                         grant_length, update_pop, other_read_ready, other_result_valid, other_result_index,
                         other_result_flagged, other_stale_completion, other_free_count, alloc, store_select,
                         store_command, reg_req, reg_write, reg_addr, reg_wdata, context_taken, context_done,
                         context_rdata, count_valid, count_old_state, count_old_port, count_new_state,
                         count_new_port, header_dropped, doorbell_dropped, drop_event};

  // Functional mode
  // The core clock toggles in every step. Every input, the reset included, changes only in the step in which the
  // clock rises, which is how reset_sync releases and asserts core_reset_n, so a reset lasts whole cycles. Both
  // copies start in reset and stay in it over the first rising edge.
  reg         clk_before = 1'b1;
  reg [306:0] inputs_before;
  reg [2:0]   steps = 3'd0;

  always @($global_clock) begin
    clk_before <= clk;
    inputs_before <= inputs;
    if (steps != 3'd7)
      steps <= steps + 3'd1;
  end

  always @* begin
    assume (clk != clk_before);
    if (steps != 3'd0 && !(clk && !clk_before))
      assume (inputs == inputs_before);
    if (steps < 3'd4)
      assume (!reset_n);
    if (steps >= 3'd4)
      assert (original == mutant);
  end

endmodule
