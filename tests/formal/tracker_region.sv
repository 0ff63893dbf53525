// Completion intake, one burst tracker and the register block, wired as in xhci_sched
module tracker_region (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             init_done,
  input  logic             doorbell_accepted,

  // completions
  input  logic             cpl_valid,
  input  logic [31:0]      cpl_data,
  output logic             cpl_ready,
  output logic [3:0][7:0]  host_credits,
  output logic [3:0][7:0]  host_returned,
  output logic [3:0][8:0]  host_sum,
  output logic [3:0][4:0]  return_credits,
  input  logic             grant_valid,
  input  logic [1:0]       grant_port,
  input  logic [4:0]       grant_length,
  output logic [3:0]       lookup_valid,
  output logic [5:0]       lookup_tag,
  output logic             lookup_ring_empty,
  output logic             update_push,
  output logic             update_more,
  output logic [10:0]      update_index,
  output logic             update_flagged,
  input  logic             update_pop,

  // other trackers
  input  logic [3:0]       other_read_ready,
  input  logic [3:0]       other_result_valid,
  input  logic [3:0][10:0] other_result_index,
  input  logic [3:0]       other_result_flagged,
  input  logic [3:0]       other_stale_completion,
  input  logic [3:0][6:0]  other_free_count,

  // this tracker
  input  logic             alloc,
  output logic [5:0]       next_tag,
  output logic [6:0]       free_count,
  input  logic             store_select,
  input  logic [63:0]      store_command,

  // register port
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [11:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic             context_valid,
  output logic             context_write,
  output logic [10:0]      context_index,
  output logic [47:0]      context_wdata,
  input  logic             context_taken,
  input  logic             context_done,
  input  logic [47:0]      context_rdata,
  input  logic             count_valid,
  input  logic [1:0]       count_old_state,
  input  logic [1:0]       count_old_port,
  input  logic [1:0]       count_new_state,
  input  logic [1:0]       count_new_port,
  input  logic             header_dropped,
  input  logic             doorbell_dropped,
  input  logic             drop_event
);

  // The tracker's port, which tests/mutant_proofs.py sets in each copy it writes. The other three trackers'
  // outputs come in as inputs.
  localparam int PORT = 0;

  logic [3:0]       read_ready;
  logic [3:0]       result_valid;
  logic [3:0][10:0] result_index;
  logic [3:0]       result_flagged;
  logic [3:0]       stale_completion;
  logic [3:0][6:0]  free_count_p;

  logic             tracker_read_ready;
  logic             tracker_result_valid;
  logic [10:0]      tracker_result_index;
  logic             tracker_result_flagged;
  logic             tracker_stale_completion;

  always_comb begin
    read_ready = other_read_ready;
    result_valid = other_result_valid;
    result_index = other_result_index;
    result_flagged = other_result_flagged;
    stale_completion = other_stale_completion;
    free_count_p = other_free_count;
    read_ready[PORT] = tracker_read_ready;
    result_valid[PORT] = tracker_result_valid;
    result_index[PORT] = tracker_result_index;
    result_flagged[PORT] = tracker_result_flagged;
    stale_completion[PORT] = tracker_stale_completion;
    free_count_p[PORT] = free_count;
  end

  completion_intake u_completion_intake (
    .clk(clk),
    .reset_n(reset_n),
    .init_done(init_done),
    .doorbell_accepted(doorbell_accepted),
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data),
    .cpl_ready(cpl_ready),
    .host_credits(host_credits),
    .host_returned(host_returned),
    .host_sum(host_sum),
    .return_credits(return_credits),
    .grant_valid(grant_valid),
    .grant_port(grant_port),
    .grant_length(grant_length),
    .lookup_valid(lookup_valid),
    .lookup_tag(lookup_tag),
    .lookup_ring_empty(lookup_ring_empty),
    .read_ready(read_ready),
    .result_valid(result_valid),
    .result_index(result_index),
    .result_flagged(result_flagged),
    .update_push(update_push),
    .update_more(update_more),
    .update_index(update_index),
    .update_flagged(update_flagged),
    .update_pop(update_pop)
  );

  burst_tracker u_tracker (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(1'b0),
    .doorbell_accepted(doorbell_accepted),
    .alloc(alloc),
    .next_tag(next_tag),
    .free_count(free_count),
    .store_select(store_select),
    .store_command(store_command),
    .lookup_valid(lookup_valid[PORT]),
    .lookup_tag(lookup_tag),
    .lookup_ring_empty(lookup_ring_empty),
    .read_ready(tracker_read_ready),
    .result_valid(tracker_result_valid),
    .result_index(tracker_result_index),
    .result_flagged(tracker_result_flagged),
    .stale_completion(tracker_stale_completion)
  );

  reg_block #(
    .FIFO_DEPTH(8)
  ) u_reg_block (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(1'b0),
    .init_done(init_done),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .context_valid(context_valid),
    .context_write(context_write),
    .context_index(context_index),
    .context_wdata(context_wdata),
    .context_taken(context_taken),
    .context_done(context_done),
    .context_rdata(context_rdata),
    .count_valid(count_valid),
    .count_old_state(count_old_state),
    .count_old_port(count_old_port),
    .count_new_state(count_new_state),
    .count_new_port(count_new_port),
    .header_dropped(header_dropped),
    .doorbell_dropped(doorbell_dropped),
    .drop_event(drop_event),
    .stale_completion(stale_completion),
    .host_credits(host_credits),
    .free_count(free_count_p)
  );

endmodule
