// xHCI asynchronous endpoint scheduler, four root ports
module xhci_sched #(
  parameter int FIFO_DEPTH = 8
) (
  // clocks and resets
  input  logic        core_clk,
  input  logic        link_clk,
  input  logic        core_rst_n,
  input  logic        link_rst_n,

  // link headers; the stream and reserved bits [39:23] are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        hdr0_valid,
  input  logic [39:0] hdr0_data,
  output logic        hdr0_credit,
  input  logic        hdr1_valid,
  input  logic [39:0] hdr1_data,
  output logic        hdr1_credit,
  input  logic        hdr2_valid,
  input  logic [39:0] hdr2_data,
  output logic        hdr2_credit,
  input  logic        hdr3_valid,
  input  logic [39:0] hdr3_data,
  output logic        hdr3_credit,
  /* verilator lint_on UNUSEDSIGNAL */

  // burst commands
  output logic        burst_valid,
  output logic [63:0] burst_data,
  input  logic        burst_ready,

  // completions and host-credit returns
  input  logic        cpl_valid,
  input  logic [31:0] cpl_data,
  output logic        cpl_ready,

  // doorbells
  input  logic        db_valid,
  input  logic [31:0] db_data,
  output logic        db_ready,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // scan; the chains are stitched after synthesis
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  assign scan_out = '0;

  // Reset synchronizers
  logic core_reset_n;
  logic core_link_reset_n;
  logic link_reset_n;

  reset_sync #(
    .STAGES(2)
  ) u_core_reset_sync (
    .clk(core_clk),
    .reset_in_n(core_rst_n),
    .test_mode(test_mode),
    .reset_out_n(core_reset_n)
  );

  reset_sync #(
    .STAGES(2)
  ) u_link_reset_core_sync (
    .clk(core_clk),
    .reset_in_n(link_rst_n),
    .test_mode(test_mode),
    .reset_out_n(core_link_reset_n)
  );

  // The link domain releases and asserts one stage after the core domain, so
  // the core side has stopped popping before the write pointer can move.
  reset_sync #(
    .STAGES(3)
  ) u_link_reset_link_sync (
    .clk(link_clk),
    .reset_in_n(link_rst_n),
    .test_mode(test_mode),
    .reset_out_n(link_reset_n)
  );

  // Header intake
  logic [3:0]       header_valid;
  logic [3:0][39:0] header_data;
  logic [3:0]       header_credit;
  logic [3:0][22:0] fifo_data;
  logic [3:0]       fifo_pop;
  logic [3:0]       fifo_head_shown;
  logic [3:0]       fifo_next_shown;

  assign header_valid = {hdr3_valid, hdr2_valid, hdr1_valid, hdr0_valid};
  assign header_data = {hdr3_data, hdr2_data, hdr1_data, hdr0_data};
  assign {hdr3_credit, hdr2_credit, hdr1_credit, hdr0_credit} = header_credit;

  for (genvar p = 0; p < 4; p++) begin : g_port
    intake_fifo #(
      .FIFO_DEPTH(FIFO_DEPTH),
      .WIDTH(23)
    ) u_intake_fifo (
      .link_clk(link_clk),
      .link_reset_n(link_reset_n),
      .core_clk(core_clk),
      .core_link_reset_n(core_link_reset_n),
      .scan_en(scan_en),
      .write_valid(header_valid[p]),
      .write_data(header_data[p][22:0]),
      .credit(header_credit[p]),
      .read_valid(),
      .read_data(fifo_data[p]),
      .read_pop(fifo_pop[p]),
      .read_head_shown(fifo_head_shown[p]),
      .read_next_shown(fifo_next_shown[p])
    );
  end

  // Doorbells
  // doorbell_accepted is registered at the port and reaches every holder of
  // a doorbell flag one cycle after the acceptance.
  logic        freeze;
  logic        ring_empty_at_c4;
  logic        doorbell_accepted;
  logic        doorbell_dropped;
  logic        doorbell_head_push;
  logic        doorbell_head_more;
  logic [5:0]  doorbell_head_slot;
  logic [4:0]  doorbell_head_target;
  logic [7:0]  doorbell_head_banks;
  logic [15:0] doorbell_head_stream;
  logic        doorbell_head_pop;
  logic        init_done;

  doorbell_intake u_doorbell_intake (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .init_done(init_done),
    .ring_empty_at_c4(ring_empty_at_c4),
    .db_valid(db_valid),
    .db_data(db_data),
    .db_ready(db_ready),
    .doorbell_accepted(doorbell_accepted),
    .doorbell_dropped(doorbell_dropped),
    .head_push(doorbell_head_push),
    .head_more(doorbell_head_more),
    .head_slot(doorbell_head_slot),
    .head_target(doorbell_head_target),
    .head_banks(doorbell_head_banks),
    .head_stream(doorbell_head_stream),
    .head_pop(doorbell_head_pop)
  );

  // Completions and host credits
  logic [3:0][7:0]  host_credits_p;
  logic [3:0][7:0]  host_returned_p;
  logic [3:0][8:0]  host_sum_p;
  logic [3:0][4:0]  return_credits_p;
  logic             grant_valid;
  logic [1:0]       grant_port;
  logic [4:0]       grant_length;
  logic [3:0]       lookup_valid;
  logic [5:0]       lookup_tag;
  logic             lookup_ring_empty;
  logic [3:0]       read_ready;
  logic [3:0]       result_valid;
  logic [3:0][10:0] result_index;
  logic [3:0]       result_flagged;
  logic [3:0]       stale_completion;
  logic             update_push;
  logic             update_more;
  logic [10:0]      update_index;
  logic             update_flagged;
  logic             update_pop;

  completion_intake u_completion_intake (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .init_done(init_done),
    .doorbell_accepted(doorbell_accepted),
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data),
    .cpl_ready(cpl_ready),
    .host_credits(host_credits_p),
    .host_returned(host_returned_p),
    .host_sum(host_sum_p),
    .return_credits(return_credits_p),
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

  // Burst trackers
  logic [3:0]       alloc_p;
  logic [3:0][5:0]  next_tag_p;
  logic [3:0][6:0]  free_count_p;
  logic [3:0]       store_select_p;
  logic [63:0]      store_command;

  for (genvar p = 0; p < 4; p++) begin : g_tracker
    burst_tracker u_burst_tracker (
      .clk(core_clk),
      .reset_n(core_reset_n),
      .scan_en(scan_en),
      .doorbell_accepted(doorbell_accepted),
      .alloc(alloc_p[p]),
      .next_tag(next_tag_p[p]),
      .free_count(free_count_p[p]),
      .store_select(store_select_p[p]),
      .store_command(store_command),
      .lookup_valid(lookup_valid[p]),
      .lookup_tag(lookup_tag),
      .lookup_ring_empty(lookup_ring_empty),
      .read_ready(read_ready[p]),
      .result_valid(result_valid[p]),
      .result_index(result_index[p]),
      .result_flagged(result_flagged[p]),
      .stale_completion(stale_completion[p])
    );
  end

  // Register block
  logic        register_valid;
  logic        register_write;
  logic [10:0] register_index;
  logic [47:0] register_wdata;
  logic        register_taken;
  logic        reg_done;
  logic [47:0] reg_context_rdata;
  logic        count_valid;
  logic [1:0]  count_old_state;
  logic [1:0]  count_old_port;
  logic [1:0]  count_new_state;
  logic [1:0]  count_new_port;
  logic        header_dropped;
  logic        drop_event;

  reg_block #(
    .FIFO_DEPTH(FIFO_DEPTH)
  ) u_reg_block (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .init_done(init_done),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .context_valid(register_valid),
    .context_write(register_write),
    .context_index(register_index),
    .context_wdata(register_wdata),
    .context_taken(register_taken),
    .context_done(reg_done),
    .context_rdata(reg_context_rdata),
    .count_valid(count_valid),
    .count_old_state(count_old_state),
    .count_old_port(count_old_port),
    .count_new_state(count_new_state),
    .count_new_port(count_new_port),
    .header_dropped(header_dropped),
    .doorbell_dropped(doorbell_dropped),
    .drop_event(drop_event),
    .stale_completion(stale_completion),
    .host_credits(host_credits_p),
    .free_count(free_count_p)
  );

  // Slot-A arbiter
  logic        opa_valid;
  logic        opa_ready;
  logic [2:0]  opa_kind;
  logic [10:0] opa_index;
  logic [7:0]  opa_banks;
  logic [4:0]  opa_nump;
  logic [4:0]  opa_seq;
  logic [15:0] opa_stream;
  logic        opa_flagged;

  event_arbiter u_event_arbiter (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .link_reset_n(core_link_reset_n),
    .scan_en(scan_en),
    .init_done(init_done),
    .doorbell_accepted(doorbell_accepted),
    .freeze(freeze),
    .fifo_head_shown(fifo_head_shown),
    .fifo_next_shown(fifo_next_shown),
    .fifo_data(fifo_data),
    .fifo_pop(fifo_pop),
    .doorbell_push(doorbell_head_push),
    .doorbell_more(doorbell_head_more),
    .doorbell_slot(doorbell_head_slot),
    .doorbell_target(doorbell_head_target),
    .doorbell_banks(doorbell_head_banks),
    .doorbell_stream(doorbell_head_stream),
    .doorbell_pop(doorbell_head_pop),
    .update_push(update_push),
    .update_more(update_more),
    .update_index(update_index),
    .update_flagged(update_flagged),
    .update_pop(update_pop),
    .register_valid(register_valid),
    .register_write(register_write),
    .register_index(register_index),
    .register_taken(register_taken),
    .opa_valid(opa_valid),
    .opa_ready(opa_ready),
    .opa_kind(opa_kind),
    .opa_index(opa_index),
    .opa_banks(opa_banks),
    .opa_nump(opa_nump),
    .opa_seq(opa_seq),
    .opa_stream(opa_stream),
    .opa_flagged(opa_flagged),
    .header_dropped(header_dropped),
    .ring_empty_at_c4(ring_empty_at_c4)
  );

  // Context pipeline
  logic                  snoop_valid;
  logic [10:0]           snoop_index;
  logic                  snoop_c2_valid;
  logic [10:0]           snoop_c2_index;
  logic                  slot_a_valid;
  logic [10:0]           slot_a_index;
  logic [47:0]           slot_a_word;
  logic                  slot_a_append;
  logic                  slot_a_ready;
  logic [2:0]            slot_a_list;
  logic [3:0]            slot_a_rule;
  logic                  slot_a_write;
  logic [1:0]            slot_a_write_state;
  logic                  head_hit;
  logic [47:0]           head_hit_word;
  logic                  link_valid;
  logic [10:0]           link_index;
  logic [10:0]           link_next;
  logic                  refill_valid;
  logic [7:0]            refill_banks;
  logic [7:0][7:0]       refill_rows;
  logic [10:0]           refill_index;
  logic [4:0]            refill_chain;
  logic [7:0]            refill_blocked;
  logic                  install_valid;
  logic [4:0]            install_chain;
  logic [10:0]           install_index;
  logic [47:0]           install_word;
  logic [3:0]            write_valid;
  logic [3:0][10:0]      write_index;
  logic [3:0][47:0]      write_word;
  logic [3:0][10:0]      match_index;
  logic [3:0]            append_tail_hits;
  logic [7:0]            append_tail_banks;

  context_pipe u_context_pipe (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .opa_valid(opa_valid),
    .opa_ready(opa_ready),
    .opa_kind(opa_kind),
    .opa_index(opa_index),
    .opa_banks(opa_banks),
    .opa_nump(opa_nump),
    .opa_seq(opa_seq),
    .opa_stream(opa_stream),
    .register_wdata(register_wdata),
    .opa_flagged(opa_flagged),
    .doorbell_accepted(doorbell_accepted),
    .init_done(init_done),
    .reg_done(reg_done),
    .reg_rdata(reg_context_rdata),
    .count_valid(count_valid),
    .count_old_state(count_old_state),
    .count_old_port(count_old_port),
    .count_new_state(count_new_state),
    .count_new_port(count_new_port),
    .drop_event(drop_event),
    .freeze(freeze),
    .snoop_valid(snoop_valid),
    .snoop_index(snoop_index),
    .snoop_c2_valid(snoop_c2_valid),
    .snoop_c2_index(snoop_c2_index),
    .slot_a_valid(slot_a_valid),
    .slot_a_index(slot_a_index),
    .slot_a_word(slot_a_word),
    .slot_a_append(slot_a_append),
    .slot_a_ready(slot_a_ready),
    .slot_a_list(slot_a_list),
    .slot_a_rule(slot_a_rule),
    .slot_a_write(slot_a_write),
    .slot_a_write_state(slot_a_write_state),
    .head_hit(head_hit),
    .head_hit_word(head_hit_word),
    .link_valid(link_valid),
    .link_index(link_index),
    .link_next(link_next),
    .refill_valid(refill_valid),
    .refill_banks(refill_banks),
    .refill_rows(refill_rows),
    .refill_index(refill_index),
    .refill_chain(refill_chain),
    .refill_blocked(refill_blocked),
    .install_valid(install_valid),
    .install_chain(install_chain),
    .install_index(install_index),
    .install_word(install_word),
    .write_valid(write_valid),
    .write_index(write_index),
    .write_word(write_word),
    .match_index(match_index),
    .append_tail_hits(append_tail_hits),
    .append_tail_banks(append_tail_banks)
  );

  // Ready lists
  logic [31:0][47:0]     head_word;
  logic [31:0][10:0]     head_index;
  logic [31:0]           head_ready_next;
  logic [31:0]           resident_next;
  logic [31:0]           busy_heads;
  logic                  action_pending;
  logic [31:0]           action_select;
  logic [4:0]            action_chain;
  logic [10:0]           action_index;
  logic                  action_remove;
  logic [47:0]           action_word;

  ready_lists u_ready_lists (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .freeze(freeze),
    .snoop_valid(snoop_valid),
    .snoop_index(snoop_index),
    .snoop_c2_valid(snoop_c2_valid),
    .snoop_c2_index(snoop_c2_index),
    .slot_a_valid(slot_a_valid),
    .slot_a_index(slot_a_index),
    .slot_a_word(slot_a_word),
    .slot_a_append(slot_a_append),
    .slot_a_ready(slot_a_ready),
    .slot_a_list(slot_a_list),
    .slot_a_rule(slot_a_rule),
    .slot_a_write(slot_a_write),
    .slot_a_write_state(slot_a_write_state),
    .head_hit(head_hit),
    .head_hit_word(head_hit_word),
    .refill_valid(refill_valid),
    .refill_banks(refill_banks),
    .refill_rows(refill_rows),
    .refill_index(refill_index),
    .refill_chain(refill_chain),
    .refill_blocked(refill_blocked),
    .install_valid(install_valid),
    .install_chain(install_chain),
    .install_index(install_index),
    .install_word(install_word),
    .action_pending(action_pending),
    .action_select(action_select),
    .action_chain(action_chain),
    .action_index(action_index),
    .action_remove(action_remove),
    .action_word(action_word),
    .link_valid(link_valid),
    .link_index(link_index),
    .link_next(link_next),
    .write_valid(write_valid),
    .write_index(write_index),
    .write_word(write_word),
    .match_index(match_index),
    .append_tail_hits(append_tail_hits),
    .append_tail_banks(append_tail_banks),
    .head_word(head_word),
    .head_index(head_index),
    .head_ready_next(head_ready_next),
    .resident_next(resident_next),
    .busy_heads(busy_heads)
  );

  // Burst scheduler
  burst_scheduler u_burst_scheduler (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .freeze(freeze),
    .head_word(head_word),
    .head_index(head_index),
    .head_ready_next(head_ready_next),
    .resident_next(resident_next),
    .busy_heads(busy_heads),
    .action_pending(action_pending),
    .action_select(action_select),
    .action_chain(action_chain),
    .action_index(action_index),
    .action_remove(action_remove),
    .action_word(action_word),
    .free_count_p(free_count_p),
    .next_tag_p(next_tag_p),
    .alloc_p(alloc_p),
    .store_select_p(store_select_p),
    .store_command(store_command),
    .host_credits_p(host_credits_p),
    .host_returned_p(host_returned_p),
    .host_sum_p(host_sum_p),
    .return_credits_p(return_credits_p),
    .grant_valid(grant_valid),
    .grant_port(grant_port),
    .grant_length(grant_length),
    .burst_valid(burst_valid),
    .burst_data(burst_data),
    .burst_ready(burst_ready)
  );

endmodule
