// Ready lists of the four ports: per port a control list of two chains and a
// bulk list of six, each a circular chain linked through the contexts' next
// field with only its head resident. Every change takes effect here at C4 in
// a fixed order: the scheduler's S2 action, then slot A (head update, append),
// then the slot-B refill install. The unit turns them into the next head state
// and the C5 writes (slot A, head write-back, drop link, append link), and
// nothing is stored while the pipeline is frozen.
module ready_lists (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   freeze,

  // head snoop of the slot-A operation in C3, and of the one in C2
  input  logic                   snoop_valid,
  input  logic [10:0]            snoop_index,
  input  logic                   snoop_c2_valid,
  input  logic [10:0]            snoop_c2_index,

  // slot-A operation at C4
  input  logic                   slot_a_valid,
  input  logic [10:0]            slot_a_index,
  input  logic [47:0]            slot_a_word,
  input  logic                   slot_a_append,
  input  logic                   slot_a_ready,
  input  logic [2:0]             slot_a_list,
  input  logic [3:0]             slot_a_rule,
  input  logic                   slot_a_write,
  input  logic [1:0]             slot_a_write_state,
  output logic                   head_hit,
  output logic [47:0]            head_hit_word,

  // slot-B refills
  input  logic [7:0]             refill_blocked,
  output logic                   refill_valid,
  output logic [7:0]             refill_banks,
  output logic [7:0][7:0]        refill_rows,
  output logic [10:0]            refill_index,
  output logic [4:0]             refill_chain,
  input  logic                   install_valid,
  input  logic [4:0]             install_chain,
  input  logic [10:0]            install_index,
  input  logic [47:0]            install_word,

  // scheduler action (S2), applied when not frozen
  input  logic                   action_pending,
  input  logic [31:0]            action_select,
  input  logic [4:0]             action_chain,
  input  logic [10:0]            action_index,
  input  logic                   action_remove,
  input  logic [47:0]            action_word,

  // drop link for the slot-A operation at C4
  output logic                   link_valid,
  output logic [10:0]            link_index,
  output logic [10:0]            link_next,

  // C5 writes: slot A, head write-back, drop link, append link
  output logic [3:0]             write_valid,
  output logic [3:0][10:0]       write_index,
  output logic [3:0][47:0]       write_word,

  // append link against the pipeline's stage indices
  input  logic [3:0][10:0]       match_index,
  output logic [3:0]             append_tail_hits,
  output logic [7:0]             append_tail_banks,

  // heads toward the scheduler
  output logic [31:0][47:0]      head_word,
  output logic [31:0][10:0]      head_index,
  output logic [31:0]            head_ready_next,
  output logic [31:0]            resident_next,
  output logic [31:0]            busy_heads
);

  localparam int CHAINS = 32;
  localparam int LISTS = 8;
  localparam int BULK_CHAINS = 6;

  localparam logic [1:0] STATE_DISABLED = 2'd0;
  localparam logic [1:0] STATE_READY = 2'd2;
  localparam logic [1:0] STATE_PARKED = 2'd3;
  localparam int LISTED = 2;
  localparam int WORK = 42;
  localparam int NEXT_LOW = 31;
  localparam int NEXT_HIGH = 41;

  localparam int WRITE_SLOT_A = 0;
  localparam int WRITE_BACK = 1;
  localparam int WRITE_DROP_LINK = 2;
  localparam int WRITE_APPEND_LINK = 3;

  // Chain state
  // A chain is single when its head is also its tail. The flag is kept in a
  // register, so that S2 needs no compare of the chosen chain's indices.
  logic [CHAINS-1:0]       occupied;
  logic [CHAINS-1:0]       resident;
  logic [CHAINS-1:0]       single;
  logic [CHAINS-1:0]       waiting;
  logic [CHAINS-1:0][10:0] tail_index;
  // One-hot bank of each chain's next head, loaded with next_field. Each
  // source of a next field is decoded once, ahead of the per-chain select.
  logic [CHAINS-1:0][7:0]  next_bank_hot;
  logic [CHAINS-1:0][7:0]  next_bank_load;
  logic [7:0]              slot_a_bank_hot;
  logic [7:0]              install_bank_hot;

  assign slot_a_bank_hot = 8'd1 << (slot_a_index[2:0] ^ slot_a_index[7:5]);
  assign install_bank_hot = 8'd1 << (install_word[NEXT_LOW+2:NEXT_LOW] ^ install_word[NEXT_LOW+7:NEXT_LOW+5]);

  // After the S2 action
  // A granted head that is alone in its chain stays resident with its update,
  // so the chain needs neither a write-back nor a refill. Each chain works out
  // its own result from its bit of the one-hot action select. The remove
  // decision is a register of S2.
  logic [10:0]             action_head;
  logic [10:0]             action_new_head;
  logic [10:0]             action_tail;
  logic                    action_single;
  logic                    action_stay;
  logic [CHAINS-1:0]       stay_update;
  logic [CHAINS-1:0]       occupied_after;
  logic [CHAINS-1:0]       resident_after;
  logic [CHAINS-1:0]       single_after;
  logic [CHAINS-1:0][10:0] head_after;
  logic [CHAINS-1:0][10:0] tail_after;

  assign action_head = action_index;

  always_comb begin
    action_new_head = '0;
    action_tail = '0;
    for (int c = 0; c < CHAINS; c++) begin
      if (action_select[c]) begin
        action_new_head = action_new_head | head_word[c][NEXT_HIGH:NEXT_LOW];
        action_tail = action_tail | tail_index[c];
      end
    end
  end

  assign action_single = |(action_select & single);
  assign action_stay = |stay_update;

  always_comb begin
    for (int c = 0; c < CHAINS; c++) begin
      logic acted;
      logic next_is_tail;
      acted = action_select[c];
      next_is_tail = head_word[c][NEXT_HIGH:NEXT_LOW] == tail_index[c];
      stay_update[c] = acted && !action_remove && single[c];
      occupied_after[c] = occupied[c] && !(acted && action_remove && single[c]);
      resident_after[c] = resident[c] && !(acted && !stay_update[c]);
      head_after[c] = acted ? head_word[c][NEXT_HIGH:NEXT_LOW] : head_index[c];
      tail_after[c] = (acted && !action_remove) ? head_index[c] : tail_index[c];
      single_after[c] = (acted && action_remove) ? next_is_tail : single[c];
    end
  end

  // The tail of a chain that loses its head is relinked to the new head.
  logic drop_link;

  assign drop_link = action_pending && action_remove && !action_single;

  // C4 head hit
  // The hit is registered from the C3 snoop, plus the heads that the same
  // cycle installs at the snooped index. The hit and the hit vector are
  // both registers, because slot A's word waits on them.
  logic [CHAINS-1:0] hit_vector;
  logic              hit_any;

  assign head_hit = hit_any;

  always_comb begin
    head_hit_word = '0;
    for (int c = 0; c < CHAINS; c++) begin
      if (hit_vector[c]) begin
        head_hit_word = head_hit_word | head_word[c];
      end
    end
  end

  // Append target
  logic [3:0]        control_pointer;
  logic [3:0][2:0]   bulk_pointer;
  logic [1:0]        append_port;
  logic              append_control;
  logic              appending;
  logic              append_install;
  logic [10:0]       append_tail;
  logic              append_tail_head;
  logic              append_tail_install;
  logic              append_link;

  // Each list's next chain is looked up before slot A's result is known, so
  // that the result only selects one of eight lists.
  logic [LISTS-1:0][4:0]  list_chain;
  logic [LISTS-1:0]       list_occupied;
  logic [LISTS-1:0][10:0] list_head;
  logic [LISTS-1:0][10:0] list_tail;
  logic [LISTS-1:0]       list_tail_head;
  logic [LISTS-1:0]       list_tail_install;
  logic [2:0]             append_list;

  // The remove decision comes last in the occupancy. The tail tests leave it
  // out, because they only count while the chain stays occupied. A single
  // head that stays is still the tail, and a chain that S2 acts on is resident,
  // so its refill is not at C4 and neither its head nor its tail can be the
  // context being installed.
  always_comb begin
    for (int l = 0; l < LISTS; l++) begin
      logic [1:0] port;
      logic [4:0] chain;
      port = 2'(l / 2);
      chain = (l % 2 == 0) ? {port, 2'b00, control_pointer[port]} : {port, bulk_pointer[port] + 3'd2};
      list_chain[l] = chain;
      list_occupied[l] = occupied[chain] && !(action_select[chain] && single[chain] && action_remove);
      list_head[l] = head_after[chain];
      list_tail[l] = tail_after[chain];
      list_tail_head[l] = resident[chain] && single[chain];
      list_tail_install[l] = install_valid && tail_index[chain] == install_index;
    end
  end

  assign append_port = slot_a_list[1:0];
  assign append_control = slot_a_list[2];
  assign append_list = {append_port, !append_control};
  assign appending = slot_a_valid && slot_a_append;
  assign append_install = appending && !list_occupied[append_list];
  assign append_tail = list_tail[append_list];

  // Per chain, whether the append lands on it, from the list decode alone.
  // Which chain of a list is next is known before slot A's result, so the
  // head loads wait only for the list and not for a chain number.
  logic [CHAINS-1:0] append_here;

  always_comb begin
    for (int c = 0; c < CHAINS; c++) begin
      logic [2:0] list;
      list = {2'(c / 8), c % 8 >= 2};
      append_here[c] = appending && append_list == list && list_chain[list] == 5'(c);
    end
  end

  // The tail of a non-empty chain takes the new link in its resident head, in
  // the refill being installed now, or else by a masked write to the SRAM.
  assign append_tail_head = list_tail_head[append_list];
  assign append_tail_install = list_tail_install[append_list];

  // Each list's tail is matched and decoded ahead of the list select, which
  // is the last step of the append link's index.
  logic [LISTS-1:0][3:0] list_tail_hits;
  logic [LISTS-1:0][7:0] list_tail_banks;

  always_comb begin
    for (int l = 0; l < LISTS; l++) begin
      for (int s = 0; s < 4; s++) begin
        list_tail_hits[l][s] = list_tail[l] == match_index[s];
      end
      list_tail_banks[l] = 8'(1) << (list_tail[l][2:0] ^ list_tail[l][7:5]);
    end
  end

  assign append_tail_hits = list_tail_hits[append_list];
  assign append_tail_banks = list_tail_banks[append_list];
  assign append_link = appending && !append_install && !append_tail_head && !append_tail_install;

  // Slot-A word after the append
  logic [47:0] appended_word;

  always_comb begin
    appended_word = slot_a_word;
    if (appending) begin
      appended_word[LISTED] = 1'b1;
      appended_word[NEXT_HIGH:NEXT_LOW] = append_install ? slot_a_index : list_head[append_list];
    end
  end

  // Refill install word
  // Slot A never holds the refilled context at C4 in the same cycle, because
  // both would have read its bank at C1 in one cycle. Only the link of an
  // append to this chain can land on it.
  logic [47:0] refill_word;
  logic        refill_link;

  assign refill_link = appending && !append_install && !append_tail_head && append_tail_install;

  always_comb begin
    refill_word = install_word;
    if (refill_link) begin
      refill_word[NEXT_HIGH:NEXT_LOW] = slot_a_index;
    end
  end

  // Head registers
  // The next field has its own clock gate, because an append to a chain of
  // one rewrites only the resident head's link. The chain's head and tail
  // indices share that gate, which opens for every action and append on the
  // chain, so that the freeze reaches them through the gate alone. The
  // registers load their
  // source without a hold path. A head that slot A installs points to itself,
  // and a head that slot A updates is listed, so it is never appended and
  // keeps its own link. That keeps the append decision and slot A's link out
  // of the loaded data.
  logic [47:0]       head_load [CHAINS];
  logic [CHAINS-1:0] install_a;
  logic [CHAINS-1:0] install_b;
  logic [CHAINS-1:0] hit_write;
  logic [CHAINS-1:0] append_to;
  logic [CHAINS-1:0] word_enable;
  logic [CHAINS-1:0] next_enable;
  logic [CHAINS-1:0] link_head;
  logic [CHAINS-1:0] next_to_slot_a;
  logic [10:0]       next_load [CHAINS];

  // Readiness of each head after the cycle, for S0
  // A head that stays after a grant keeps credits, or it would have been
  // removed, so only its state and work count.
  function automatic logic word_ready(input logic [47:0] word);
    return word[1:0] == STATE_READY && word[WORK] && word[14:10] != 5'd0;
  endfunction

  function automatic logic word_active(input logic [47:0] word);
    return word[1:0] == STATE_READY && word[WORK];
  endfunction

  logic install_ready;

  assign install_ready = word_ready(install_word);

  // Readiness of each head's word after slot A's update, by slot A's rule
  function automatic logic rule_ready(input logic [47:0] word, input logic [3:0] rule);
    logic state_ready;
    logic state_parked;
    state_ready = word[1:0] == STATE_READY;
    state_parked = word[1:0] == STATE_PARKED;
    return (rule[0] && state_ready && word[WORK])
           || (rule[1] && (state_ready || state_parked) && word[WORK])
           || (rule[2] && state_ready && word[14:10] != 5'd0)
           || rule[3];
  endfunction

  always_comb begin
    for (int c = 0; c < CHAINS; c++) begin
      logic [47:0] stay_word;
      install_a[c] = append_here[c] && !occupied_after[c];
      install_b[c] = install_valid && install_chain == 5'(c);
      append_to[c] = append_here[c];
      hit_write[c] = slot_a_valid && hit_vector[c] && slot_a_write_state[head_word[c][1:0] == STATE_DISABLED];
      link_head[c] = append_here[c] && occupied_after[c] && resident_after[c] && single[c];
      word_enable[c] = install_a[c] || install_b[c] || stay_update[c] || hit_write[c];
      next_enable[c] = install_b[c] || hit_write[c] || action_select[c] || append_here[c];
      stay_word = head_word[c];
      stay_word[14:10] = action_word[14:10];
      stay_word[47:43] = action_word[47:43];
      stay_word[LISTED] = 1'b1;
      head_load[c] = slot_a_word;
      if (stay_update[c]) begin
        head_load[c] = stay_word;
      end
      if (install_b[c]) begin
        head_load[c] = refill_word;
      end
      if (!stay_update[c] && !install_b[c]) begin
        head_load[c][LISTED] = slot_a_word[LISTED] || install_a[c];
      end
      if (install_b[c]) begin
        head_ready_next[c] = install_ready;
      end else if (stay_update[c]) begin
        head_ready_next[c] = word_active(head_word[c]);
      end else if (install_a[c]) begin
        head_ready_next[c] = slot_a_ready;
      end else if (hit_write[c]) begin
        head_ready_next[c] = rule_ready(head_word[c], slot_a_rule);
      end else begin
        head_ready_next[c] = word_ready(head_word[c]);
      end
      resident_next[c] = resident_after[c] || install_a[c] || install_b[c];

      // The link select is made per chain, so that the late append decision
      // drives one select per head rather than the shared refill word.
      next_to_slot_a[c] = install_a[c] || link_head[c] || (install_b[c] && refill_link);
      next_load[c] = install_b[c] ? install_word[NEXT_HIGH:NEXT_LOW] : head_word[c][NEXT_HIGH:NEXT_LOW];
      next_bank_load[c] = install_b[c] ? install_bank_hot : next_bank_hot[c];
      if (next_to_slot_a[c]) begin
        next_load[c] = slot_a_index;
        next_bank_load[c] = slot_a_bank_hot;
      end
    end
  end

  for (genvar c = 0; c < CHAINS; c++) begin : g_head
    logic                   word_clk;
    logic                   next_clk;
    logic [NEXT_LOW-1:0]    low_field;
    logic [46-NEXT_HIGH:0]  high_field;
    logic [NEXT_HIGH-NEXT_LOW:0] next_field;
    logic [7:0]             next_bank_field;
    logic [10:0]            index_field;
    logic [10:0]            tail_field;

    clock_gate u_word_gate (
      .clk(clk),
      .enable(word_enable[c] && !freeze),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    clock_gate u_next_gate (
      .clk(clk),
      .enable(next_enable[c] && !freeze),
      .test_enable(scan_en),
      .gated_clk(next_clk)
    );

    always_ff @(posedge word_clk) begin
      low_field <= head_load[c][NEXT_LOW-1:0];
      high_field <= head_load[c][47:NEXT_HIGH+1];
    end

    always_ff @(posedge next_clk) begin
      next_field <= next_load[c];
      next_bank_field <= next_bank_load[c];
      index_field <= install_a[c] ? slot_a_index : head_after[c];
      tail_field <= append_to[c] ? slot_a_index : tail_after[c];
    end

    assign head_word[c] = {high_field, next_field, low_field};
    assign head_index[c] = index_field;
    assign next_bank_hot[c] = next_bank_field;
    assign tail_index[c] = tail_field;
  end

  // Chain state holds through a freeze behind one clock gate, so that the
  // freeze reaches the gate and not every flop.
  logic advance_clk;

  clock_gate u_advance_gate (
    .clk(clk),
    .enable(!freeze),
    .test_enable(scan_en),
    .gated_clk(advance_clk)
  );

  always_ff @(posedge advance_clk or negedge reset_n) begin
    if (!reset_n) begin
      occupied <= '0;
      resident <= '0;
    end else begin
      occupied <= occupied_after | install_a;
      resident <= resident_next;
    end
  end

  // An append to a chain that is not empty makes a new tail, which is never
  // the head, because an appended context was not listed.
  always_ff @(posedge advance_clk or negedge reset_n) begin
    if (!reset_n) begin
      single <= '0;
    end else begin
      single <= install_a | (single_after & ~append_to);
    end
  end

  // Append pointers
  always_ff @(posedge advance_clk or negedge reset_n) begin
    if (!reset_n) begin
      control_pointer <= '0;
      bulk_pointer <= '0;
    end else if (appending) begin
      if (append_control) begin
        control_pointer[append_port] <= !control_pointer[append_port];
      end else if (bulk_pointer[append_port] == 3'(BULK_CHAINS - 1)) begin
        bulk_pointer[append_port] <= '0;
      end else begin
        bulk_pointer[append_port] <= bulk_pointer[append_port] + 1'b1;
      end
    end
  end

  // C3 snoop matches
  // The C2 operation is matched with each head as the head will be in the
  // next cycle, when the operation snoops at C3, and the result is
  // registered. Both hold through a freeze. The head's index is compared
  // before the late append decision, which only selects the install compare.
  logic [CHAINS-1:0] snoop_match;
  logic [CHAINS-1:0] snoop_match_next;
  logic              c2_is_slot_a;

  assign c2_is_slot_a = slot_a_index == snoop_c2_index;

  always_comb begin
    for (int c = 0; c < CHAINS; c++) begin
      logic stays;
      stays = (resident_after[c] || install_b[c]) && head_after[c] == snoop_c2_index;
      snoop_match_next[c] = snoop_c2_valid && (install_a[c] ? c2_is_slot_a : stays);
    end
  end

  always_ff @(posedge advance_clk or negedge reset_n) begin
    if (!reset_n) begin
      snoop_match <= '0;
    end else begin
      snoop_match <= snoop_match_next;
    end
  end

  // C4 hit registers
  logic same_append;
  logic same_install;

  assign same_append = snoop_valid && slot_a_valid && slot_a_index == snoop_index;
  assign same_install = snoop_valid && install_valid && install_index == snoop_index;

  always_ff @(posedge advance_clk or negedge reset_n) begin
    if (!reset_n) begin
      hit_vector <= '0;
      hit_any <= 1'b0;
    end else begin
      for (int c = 0; c < CHAINS; c++) begin
        hit_vector[c] <= (snoop_match[c] && !(action_select[c] && !stay_update[c]))
                         || (same_append && install_a[c]) || (same_install && install_b[c]);
      end
      hit_any <= |(snoop_match & ~(action_select & ~stay_update))
                 || (same_append && append_install) || same_install;
    end
  end

  // A context is the head of one chain at most, so a hit names one head, and
  // slot A's write for a hit is decided by that head's own state alone.
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert ((hit_vector & (hit_vector - 1'b1)) == '0);
    end
  end

  // A head under an operation at C3 or C4 is neither granted nor dropped.
  assign busy_heads = snoop_match | hit_vector;

  // Refill requests
  // The chain that S2 rotates or drops asks in the S2 cycle itself. A chain
  // whose bank is taken waits. Each bank keeps one of its waiting chains as a
  // candidate, chosen a cycle ahead with its row, round-robin from the chain
  // after the last one that went from that bank, and in a cycle that the
  // fresh request leaves free the first candidate whose bank is open goes,
  // round-robin over the banks. A waiting chain therefore goes from its bank
  // before any other chain goes from that bank twice.
  logic              fresh_request;
  logic              fresh_refill;
  logic              fresh_go;
  logic [CHAINS-1:0] fresh_open;
  logic [CHAINS-1:0] waiting_next;

  assign fresh_request = action_pending && !action_single;
  assign fresh_refill = fresh_request && !freeze;

  // Each chain looks up the bank of its own next head, so that the refill
  // decision does not wait for the selected index. The bank is decoded, one-hot,
  // when the next field loads (next_bank_hot), so that the decision starts from
  // registers. A waiting chain's next head is its head, so the same bank serves
  // its retry.
  always_comb begin
    for (int c = 0; c < CHAINS; c++) begin
      fresh_open[c] = !single[c] && (next_bank_hot[c] & refill_blocked) == 8'd0;
    end
  end

  assign fresh_go = |(action_select & fresh_open);

  // Fresh request's bank and row
  logic [7:0] fresh_banks;

  always_comb begin
    fresh_banks = '0;
    for (int c = 0; c < CHAINS; c++) begin
      if (action_select[c] && !single[c]) begin
        fresh_banks = fresh_banks | next_bank_hot[c];
      end
    end
  end

  // Candidates
  // A bank whose candidate goes has none in the next cycle, so that the next
  // candidates come from registers alone.
  logic [7:0]       retry_valid;
  logic [7:0][4:0]  retry_chain;
  logic [7:0][7:0]  retry_row;
  logic [2:0]       retry_start;
  logic [7:0][4:0]  retry_pointer;
  logic [7:0]       retry_open;
  logic [3:0]       retry_low;
  logic [3:0]       retry_high;
  logic [3:0]       retry_first;
  logic [7:0]       retry_hot;
  logic             retry_go;
  logic             retry_sent;
  logic [4:0]       retry_sent_chain;
  logic [10:0]      retry_index;

  always_comb begin
    retry_open = retry_valid & ~refill_blocked;
    retry_low = '0;
    retry_high = '0;
    for (int b = 7; b >= 0; b--) begin
      if (retry_open[b]) begin
        retry_low = {1'b1, 3'(b)};
        if (3'(b) >= retry_start) begin
          retry_high = {1'b1, 3'(b)};
        end
      end
    end
    retry_first = retry_high[3] ? retry_high : retry_low;
    retry_hot = retry_first[3] ? 8'd1 << retry_first[2:0] : 8'd0;
    retry_sent_chain = '0;
    retry_index = '0;
    for (int b = 0; b < 8; b++) begin
      if (retry_hot[b]) begin
        retry_sent_chain = retry_sent_chain | retry_chain[b];
        retry_index = retry_index | {retry_row[b], 3'(b) ^ retry_row[b][4:2]};
      end
    end
  end

  assign retry_go = retry_first[3] && !fresh_go;
  assign retry_sent = retry_go && !freeze;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      refill_banks[b] = (fresh_banks[b] && !refill_blocked[b]) || (retry_hot[b] && !fresh_go);
      refill_rows[b] = fresh_banks[b] ? action_new_head[10:3] : retry_row[b];
    end
  end

  assign refill_valid = fresh_go || retry_go;
  assign refill_chain = fresh_go ? action_chain : retry_sent_chain;
  assign refill_index = fresh_go ? action_new_head : retry_index;

  always_comb begin
    waiting_next = waiting;
    if (retry_sent) begin
      waiting_next[retry_sent_chain] = 1'b0;
    end
    if (fresh_refill && !fresh_go) begin
      waiting_next[action_chain] = 1'b1;
    end
  end

  // Candidate updates
  // A bank's candidate is the first chain that waits on it from the bank's
  // own pointer, which moves only when that bank's candidate goes. In a cycle
  // at most one candidate goes and at most one chain starts to wait, so the
  // next cycle searches the waiting chains for the bank that lost its
  // candidate and compares the new chain with its bank's candidate. The other
  // candidates hold, because a waiting chain's head and bank do not change.
  logic              search_valid;
  logic [7:0]        search_bank;
  logic [CHAINS-1:0] search_from;
  logic [CHAINS-1:0] search_column;
  logic              search_found;
  logic [4:0]        search_chain;
  logic [7:0]        search_row;
  logic              join_valid;
  logic [4:0]        join_chain;
  logic [CHAINS-1:0] join_hot;
  logic [7:0]        join_bank;
  logic [7:0]        join_row;
  logic              join_first;

  // The search starts from registers. The retry registers the chains from
  // the searched bank's new pointer on and the chains whose head is in that
  // bank, except a chain that starts to wait in the same cycle, whose bank
  // comes with it. The chains from the pointer on and the wrap-around are
  // searched side by side.
  always_comb begin
    logic              join_here;
    logic [CHAINS-1:0] on_bank;
    logic [CHAINS-1:0] high;
    logic [CHAINS-1:0] pick_high;
    logic [CHAINS-1:0] pick_low;
    logic              seen_high;
    logic              seen_low;

    join_here = (join_bank & search_bank) != '0;
    for (int c = 0; c < CHAINS; c++) begin
      on_bank[c] = waiting[c] && (join_hot[c] ? join_here : search_column[c]);
    end
    high = on_bank & search_from;

    seen_high = 1'b0;
    seen_low = 1'b0;
    for (int c = 0; c < CHAINS; c++) begin
      pick_high[c] = high[c] && !seen_high;
      pick_low[c] = on_bank[c] && !seen_low;
      seen_high = seen_high || high[c];
      seen_low = seen_low || on_bank[c];
    end

    search_found = seen_low;
    search_chain = '0;
    search_row = '0;
    for (int c = 0; c < CHAINS; c++) begin
      logic pick;
      pick = seen_high ? pick_high[c] : pick_low[c];
      search_chain = search_chain | ({5{pick}} & 5'(c));
      search_row = search_row | ({8{pick}} & head_index[c][10:3]);
    end
  end

  // The new chain goes ahead of the candidate when it comes first from the
  // pointer, counted round the 32 chains.
  always_comb begin
    logic       held;
    logic [4:0] held_chain;
    logic [4:0] pointer;
    held = (retry_valid & join_bank) != '0;
    held_chain = '0;
    pointer = '0;
    for (int b = 0; b < 8; b++) begin
      held_chain = held_chain | ({5{join_bank[b]}} & retry_chain[b]);
      pointer = pointer | ({5{join_bank[b]}} & retry_pointer[b]);
    end
    join_first = !held || 5'(join_chain - pointer) < 5'(held_chain - pointer);
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      waiting <= '0;
      retry_valid <= '0;
      retry_pointer <= '0;
      retry_start <= '0;
      search_valid <= 1'b0;
      search_bank <= '0;
      search_from <= '0;
      search_column <= '0;
      join_hot <= '0;
      join_valid <= 1'b0;
      join_chain <= '0;
      join_bank <= '0;
      join_row <= '0;
    end else begin
      waiting <= waiting_next;
      search_valid <= retry_sent;
      search_bank <= retry_hot;
      for (int c = 0; c < CHAINS; c++) begin
        search_from[c] <= 5'(c) >= retry_sent_chain + 1'b1;
        search_column[c] <= (next_bank_hot[c] & retry_hot) != '0;
        join_hot[c] <= fresh_refill && !fresh_go && action_chain == 5'(c);
      end
      join_valid <= fresh_refill && !fresh_go;
      join_chain <= action_chain;
      join_bank <= fresh_banks;
      join_row <= action_new_head[10:3];
      for (int b = 0; b < 8; b++) begin
        if (retry_sent && retry_hot[b]) begin
          retry_valid[b] <= 1'b0;
          retry_pointer[b] <= retry_chain[b] + 1'b1;
        end else if (search_valid && search_bank[b]) begin
          retry_valid[b] <= search_found;
        end else if (join_valid && join_bank[b] && join_first) begin
          retry_valid[b] <= 1'b1;
        end
      end
      if (retry_sent) begin
        retry_start <= retry_first[2:0] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (search_valid && search_bank[b]) begin
        retry_chain[b] <= search_chain;
        retry_row[b] <= search_row;
      end else if (join_valid && join_bank[b] && join_first) begin
        retry_chain[b] <= join_chain;
        retry_row[b] <= join_row;
      end
    end
  end

  // Drop link toward slot A
  assign link_valid = drop_link;
  assign link_index = action_tail;
  assign link_next = action_new_head;

  // C5 writes
  always_comb begin
    write_valid = '0;
    write_index = '0;
    write_word = '0;

    write_valid[WRITE_SLOT_A] = slot_a_valid && (slot_a_write || appending) && !head_hit && !append_install;
    write_index[WRITE_SLOT_A] = slot_a_index;
    write_word[WRITE_SLOT_A] = appended_word;

    write_valid[WRITE_BACK] = action_pending && !action_stay;
    write_index[WRITE_BACK] = action_head;
    write_word[WRITE_BACK] = action_word;

    // Two writes of one cycle can share a context, and C5 applies and queues
    // them in port order. A rotated single head takes its write-back and then
    // an append link, and a tail takes the drop link and then an append link.
    // A slot-A write on a tail comes before the drop link, which it contains.
    write_valid[WRITE_DROP_LINK] = drop_link;
    write_index[WRITE_DROP_LINK] = link_index;
    write_word[WRITE_DROP_LINK][NEXT_HIGH:NEXT_LOW] = link_next;

    write_valid[WRITE_APPEND_LINK] = append_link;
    write_index[WRITE_APPEND_LINK] = append_tail;
    write_word[WRITE_APPEND_LINK][NEXT_HIGH:NEXT_LOW] = slot_a_index;
  end

endmodule
