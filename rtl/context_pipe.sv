// Read-modify-write pipeline over the eight context banks. Slot A carries
// events, doorbells, completion updates and register accesses, and slot B the
// head refills of the ready lists. Both read at C1, capture at C2, forward at
// C3 and resolve at C4, where ready_lists applies heads, appends and links and
// hands back up to four writes for C5. Writes wait in a four-entry queue per
// bank and drain when the bank has no read. Slot A waits while its bank must
// drain for the C5 writes, and a C5 write that does not fit even then freezes
// C1 to C4 and the scheduler until it does.
module context_pipe (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  // slot-A operation
  input  logic                   opa_valid,
  output logic                   opa_ready,
  input  logic [2:0]             opa_kind,
  input  logic [10:0]            opa_index,
  input  logic [7:0]             opa_banks,
  input  logic [4:0]             opa_nump,
  input  logic [4:0]             opa_seq,
  input  logic [15:0]            opa_stream,
  input  logic [47:0]            register_wdata,
  input  logic                   opa_flagged,
  input  logic                   doorbell_accepted,

  // results toward the register block
  output logic                   init_done,
  output logic                   reg_done,
  output logic [47:0]            reg_rdata,
  output logic                   count_valid,
  output logic [1:0]             count_old_state,
  output logic [1:0]             count_old_port,
  output logic [1:0]             count_new_state,
  output logic [1:0]             count_new_port,
  output logic                   drop_event,

  output logic                   freeze,

  // head snoop and slot-A resolution
  output logic                   snoop_valid,
  output logic [10:0]            snoop_index,
  output logic                   snoop_c2_valid,
  output logic [10:0]            snoop_c2_index,
  output logic                   slot_a_valid,
  output logic [10:0]            slot_a_index,
  output logic [47:0]            slot_a_word,
  output logic                   slot_a_append,
  output logic                   slot_a_ready,
  output logic [2:0]             slot_a_list,
  output logic [3:0]             slot_a_rule,
  output logic                   slot_a_write,
  output logic [1:0]             slot_a_write_state,
  input  logic                   head_hit,
  input  logic [47:0]            head_hit_word,
  input  logic                   link_valid,
  input  logic [10:0]            link_index,
  input  logic [10:0]            link_next,

  // slot B
  output logic [7:0]             refill_blocked,
  input  logic                   refill_valid,
  input  logic [7:0]             refill_banks,
  input  logic [7:0][7:0]        refill_rows,
  input  logic [10:0]            refill_index,
  input  logic [4:0]             refill_chain,
  output logic                   install_valid,
  output logic [4:0]             install_chain,
  output logic [10:0]            install_index,
  output logic [47:0]            install_word,

  // C5 writes
  input  logic [3:0]             write_valid,
  input  logic [3:0][10:0]       write_index,
  input  logic [3:0][47:0]       write_word,

  // append link matches, made in the lists
  output logic [3:0][10:0]       match_index,
  input  logic [3:0]             append_tail_hits,
  input  logic [7:0]             append_tail_banks
);

  localparam int BANKS = 8;
  localparam int QUEUE_DEPTH = 4;
  localparam int QUEUE_INDEX = QUEUE_DEPTH > 2 ? 2 : 1;
  localparam int WRITE_PORTS = 4;
  localparam int FULL_PORTS = 2;
  localparam int APPEND_PORT = 3;

  localparam logic [2:0] KIND_ACK = 3'd0;
  localparam logic [2:0] KIND_NRDY = 3'd1;
  localparam logic [2:0] KIND_ERDY = 3'd2;
  localparam logic [2:0] KIND_DOORBELL = 3'd3;
  localparam logic [2:0] KIND_RING_EMPTY = 3'd4;
  localparam logic [2:0] KIND_REG_READ = 3'd5;
  localparam logic [2:0] KIND_REG_WRITE = 3'd6;

  localparam logic [1:0] STATE_DISABLED = 2'd0;
  localparam logic [1:0] STATE_READY = 2'd2;
  localparam logic [1:0] STATE_PARKED = 2'd3;

  localparam int LISTED = 2;
  localparam int NEXT_LOW = 31;
  localparam int NEXT_HIGH = 41;
  localparam int WORK = 42;

  // A context's bank is dci[2:0] ^ slot[2:0], and its row {slot, dci[4:3]} is index[10:3].
  function automatic logic [2:0] bank_of(input logic [2:0] dci_low, input logic [2:0] slot_low);
    return dci_low ^ slot_low;
  endfunction

  // Field update by a full or a link write
  function automatic logic [47:0] apply_write(input logic [47:0] word, input logic [47:0] data,
                                              input logic full);
    logic [47:0] result;
    result = word;
    if (full) begin
      result = data;
    end else begin
      result[NEXT_HIGH:NEXT_LOW] = data[NEXT_HIGH:NEXT_LOW];
    end
    return result;
  endfunction

  // Initialization sweep
  logic [7:0] sweep_row;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sweep_row <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      sweep_row <= sweep_row + 1'b1;
      if (sweep_row == 8'hff) begin
        init_done <= 1'b1;
      end
    end
  end

  // Write queues
  // Each queue is a ring, so that an entry is written at its place whatever
  // the bank does in the same cycle and only the pointers follow the drain.
  // The entries are packed arrays and are written entry by entry, so that
  // synthesis keeps them as plain flops with their own enables.
  logic [BANKS-1:0][2:0]                   queue_count;
  logic [BANKS-1:0][QUEUE_INDEX-1:0]       queue_head;
  logic [BANKS-1:0][QUEUE_DEPTH-1:0][7:0]  queue_row;
  logic [BANKS-1:0][QUEUE_DEPTH-1:0][47:0] queue_data;
  logic [BANKS-1:0][QUEUE_DEPTH-1:0]       queue_full;
  logic [BANKS-1:0][7:0]                   drain_row;
  logic [47:0]                             drain_data [BANKS];
  logic [BANKS-1:0]                        drain_full;
  logic [BANKS-1:0]                        drain_taken;

  function automatic logic [QUEUE_INDEX-1:0] ring_slot(input logic [QUEUE_INDEX-1:0] first,
                                                       input logic [2:0] offset);
    logic [3:0] slot;
    slot = 4'(first) + 4'(offset);
    if (slot >= 4'(QUEUE_DEPTH)) begin
      slot = slot - 4'(QUEUE_DEPTH);
    end
    return QUEUE_INDEX'(slot);
  endfunction

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      drain_row[b] = queue_row[b][queue_head[b]];
      drain_data[b] = queue_data[b][queue_head[b]];
      drain_full[b] = queue_full[b][queue_head[b]];
    end
  end

  // C5 writes
  logic [WRITE_PORTS-1:0]            c5_valid;
  logic [10:0]                       c5_index [WRITE_PORTS];
  logic [47:0]                       c5_word [WRITE_PORTS];
  logic [WRITE_PORTS-1:0][BANKS-1:0] c5_banks;
  logic [WRITE_PORTS-1:0]            c5_accepted;
  logic [BANKS-1:0]                  bank_overflow;

  // Queue room
  // A bank that slot A does not read, or waits on, drains this cycle, and its
  // freed entry counts as room. Slot B is kept off a bank whose drain is
  // counted on, and a freeze only adds drains, so the freeze depends on
  // registers alone.
  // The writes to a bank are compared with its room as thresholds rather
  // than counted, which keeps the freeze a few gates deep.
  logic [BANKS-1:0][2:0] queue_room;
  logic [BANKS-1:0]      drain_needed;
  logic [WRITE_PORTS-1:0][2:0] c5_rank;
  logic [WRITE_PORTS-1:0] c5_enqueue [BANKS];

  function automatic logic at_least(input logic [WRITE_PORTS-1:0] writes, input int count);
    logic result;
    result = 1'b0;
    for (int m = 0; m < 2 ** WRITE_PORTS; m++) begin
      if ($countones(m) == count && (writes & WRITE_PORTS'(m)) == WRITE_PORTS'(m)) begin
        result = 1'b1;
      end
    end
    return result;
  endfunction

  // C5 write counts per bank
  // Each bank's count of C5 writes is kept as thresholds in registers, loaded
  // with the writes and, during a freeze, with the writes that are left. The
  // freeze then compares registers with the room.
  logic [BANKS-1:0][WRITE_PORTS:1] c5_at_least;
  logic [WRITE_PORTS-1:0][BANKS-1:0] write_banks;

  always_comb begin
    for (int k = 0; k < WRITE_PORTS; k++) begin
      if (k == APPEND_PORT) begin
        write_banks[k] = append_tail_banks;
      end else begin
        write_banks[k] = BANKS'(1) << bank_of(write_index[k][2:0], write_index[k][7:5]);
      end
    end
  end

  function automatic logic [WRITE_PORTS:1] bank_counts(input logic [WRITE_PORTS-1:0] valid,
                                                      input logic [WRITE_PORTS-1:0][BANKS-1:0] banks,
                                                      input logic [2:0] bank);
    logic [WRITE_PORTS-1:0] writes;
    logic [WRITE_PORTS:1]   result;
    for (int k = 0; k < WRITE_PORTS; k++) begin
      writes[k] = valid[k] && banks[k][bank];
    end
    for (int n = 1; n <= WRITE_PORTS; n++) begin
      result[n] = at_least(writes, n);
    end
    return result;
  endfunction

  // Slot A waits a cycle rather than read a bank whose drain the C5 writes
  // need, so that bank drains and only slot A loses the cycle. A freeze is
  // left for writes that exceed the room even with the drain.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic                   free_drain;
      logic [2:0]             drained_room;
      logic                   drained_overflow;
      drained_room = 3'(QUEUE_DEPTH) - 3'(queue_count[b]) + 3'(queue_count[b] != 3'd0);
      drained_overflow = 1'b0;
      drain_needed[b] = 1'b0;
      for (int r = 0; r < WRITE_PORTS; r++) begin
        if (drained_room == 3'(r) && c5_at_least[b][r + 1]) begin
          drained_overflow = 1'b1;
        end
        if (queue_count[b] == 3'(QUEUE_DEPTH - r) && c5_at_least[b][r + 1]) begin
          drain_needed[b] = 1'b1;
        end
      end
      bank_overflow[b] = drained_overflow;
      free_drain = queue_count[b] != 3'd0 && !(opa_valid && opa_banks[b] && !drain_needed[b]);
      queue_room[b] = 3'(QUEUE_DEPTH) - 3'(queue_count[b]) + 3'(free_drain);
    end
    for (int k = 0; k < WRITE_PORTS; k++) begin
      c5_rank[k] = '0;
      for (int j = 0; j < WRITE_PORTS; j++) begin
        if (j < k && c5_valid[j] && (c5_banks[j] & c5_banks[k]) != '0) begin
          c5_rank[k] = c5_rank[k] + 1'b1;
        end
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < WRITE_PORTS; k++) begin
        c5_enqueue[b][k] = c5_valid[k] && c5_banks[k][b] && c5_rank[k] < queue_room[b];
      end
    end
    for (int k = 0; k < WRITE_PORTS; k++) begin
      c5_accepted[k] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        c5_accepted[k] = c5_accepted[k] || c5_enqueue[b][k];
      end
    end
  end

  assign freeze = |bank_overflow;

  // Registers that only advance
  // The C5 write data and the stage registers hold through a freeze and load
  // otherwise, so they share one clock gate. The freeze then drives the gate
  // and not every flop.
  logic advance_clk;

  clock_gate u_advance_gate (
    .clk(clk),
    .enable(!freeze),
    .test_enable(scan_en),
    .gated_clk(advance_clk)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      c5_valid <= '0;
      c5_at_least <= '0;
    end else if (freeze) begin
      c5_valid <= c5_valid & ~c5_accepted;
      for (int b = 0; b < BANKS; b++) begin
        c5_at_least[b] <= bank_counts(c5_valid & ~c5_accepted, c5_banks, 3'(b));
      end
    end else begin
      c5_valid <= write_valid;
      for (int b = 0; b < BANKS; b++) begin
        c5_at_least[b] <= bank_counts(write_valid, write_banks, 3'(b));
      end
    end
  end

  // The append link's bank comes from the lists, which decode it for every
  // list's tail before the append picks one.
  always_ff @(posedge advance_clk) begin
    for (int k = 0; k < WRITE_PORTS; k++) begin
      c5_index[k] <= write_index[k];
      c5_word[k] <= write_word[k];
      c5_banks[k] <= write_banks[k];
    end
  end

  // Queue update
  logic [BANKS-1:0][2:0] queue_count_next;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      queue_count_next[b] = queue_count[b] - 3'(drain_taken[b]);
      for (int k = 0; k < WRITE_PORTS; k++) begin
        if (c5_enqueue[b][k]) begin
          queue_count_next[b] = queue_count_next[b] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      queue_count <= '0;
      queue_head <= '0;
    end else begin
      queue_count <= queue_count_next;
      for (int b = 0; b < BANKS; b++) begin
        if (drain_taken[b]) begin
          queue_head[b] <= ring_slot(queue_head[b], 3'd1);
        end
      end
    end
  end

  // Each entry takes at most one C5 write, so the write is picked one-hot.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        logic [WRITE_PORTS-1:0] take;
        logic [7:0]             row;
        logic [47:0]            data;
        row = '0;
        data = '0;
        for (int k = 0; k < WRITE_PORTS; k++) begin
          take[k] = c5_enqueue[b][k] && ring_slot(queue_head[b], 3'(queue_count[b]) + c5_rank[k]) == QUEUE_INDEX'(e);
          row = row | ({8{take[k]}} & c5_index[k][10:3]);
          data = data | ({48{take[k]}} & c5_word[k]);
        end
        if (take != '0) begin
          queue_row[b][e] <= row;
          queue_data[b][e] <= data;
          queue_full[b][e] <= take[FULL_PORTS-1:0] != '0;
        end
      end
    end
  end

  // Slot-A and slot-B stage registers
  logic        a2_valid;
  logic [2:0]  a2_kind;
  logic [10:0] a2_index;
  logic [25:0] a2_payload;
  logic        a2_flagged;
  logic        a3_valid;
  logic [2:0]  a3_kind;
  logic [10:0] a3_index;
  logic [25:0] a3_payload;
  logic        a3_flagged;
  logic        a3_held;
  logic [47:0] a3_hold_word;
  logic        a4_valid;
  logic [2:0]  a4_kind;
  logic [10:0] a4_index;
  logic [25:0] a4_payload;
  logic        a4_flagged;
  logic [47:0] a4_base;

  logic        b2_valid;
  logic [4:0]  b2_chain;
  logic [10:0] b2_index;
  logic        b3_valid;
  logic [4:0]  b3_chain;
  logic [10:0] b3_index;
  logic        b3_held;
  logic [47:0] b3_hold_word;
  logic        b4_valid;
  logic [4:0]  b4_chain;
  logic [10:0] b4_index;
  logic [47:0] b4_base;

  // C1 bank arbitration
  // Slot A wins a bank over slot B. Slot B stays off a bank whose queue holds
  // three writes, or two while slot A holds an operation, so that the queue
  // drains ahead of refills and slot A seldom waits, even on a bank that
  // carries twice its share. Without slot-A traffic a refill may still go
  // with two writes queued, so that a list streams its chains in turn. Slot B
  // picks its request among the banks that are left.
  logic                  take_a;
  logic [BANKS-1:0]      read_request;
  logic [BANKS-1:0][7:0] read_row;
  logic [25:0]           opa_payload;

  assign opa_ready = init_done && !freeze && (opa_banks & drain_needed) == '0;
  assign take_a = opa_valid && opa_ready;
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      refill_blocked[b] = !init_done || queue_count[b] >= (opa_valid ? 3'd2 : 3'd3) || drain_needed[b]
                          || (opa_valid && opa_banks[b]);
    end
  end

  // The row select leaves out the freeze, because slot B never asks for a
  // bank that a waiting slot-A operation wants.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_request[b] = (take_a && opa_banks[b]) || (refill_banks[b] && !freeze);
      read_row[b] = (opa_valid && opa_banks[b]) ? opa_index[10:3] : refill_rows[b];
    end
  end

  // A register write takes its word at C4 straight from the register block,
  // which holds it until the access is done, so only events carry a payload.
  assign opa_payload = {opa_stream, opa_seq, opa_nump};

  // Banks
  logic [BANKS-1:0][47:0] capture_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    context_bank u_bank (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .read_request(read_request[b]),
      .read_row(read_row[b]),
      .drain_request(queue_count[b] != 3'd0),
      .drain_row(drain_row[b]),
      .drain_data(drain_data[b]),
      .drain_full(drain_full[b]),
      .sweep_active(!init_done),
      .sweep_row(sweep_row),
      .drain_taken(drain_taken[b]),
      .capture_data(capture_data[b])
    );
  end

  // Drained-write patch
  // A write that drains after a read has sampled the SRAM is kept per bank in
  // a patch on top of the captured word, for as long as that word is held.
  // This covers the drain in the capture cycle and every drain during a freeze.
  logic [BANKS-1:0]       read_last;
  logic [BANKS-1:0][7:0]  last_read_row;
  logic [BANKS-1:0][7:0]  capture_row;
  logic [BANKS-1:0]       patch_rest_valid;
  logic [BANKS-1:0]       patch_next_valid;
  logic [47:0]            patch_data [BANKS];
  logic [BANKS-1:0]       drain_hit;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      drain_hit[b] = drain_taken[b] && drain_row[b] == last_read_row[b];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_last <= '0;
      patch_rest_valid <= '0;
      patch_next_valid <= '0;
    end else begin
      read_last <= read_request;
      for (int b = 0; b < BANKS; b++) begin
        if (read_last[b]) begin
          patch_rest_valid[b] <= drain_hit[b] && drain_full[b];
          patch_next_valid[b] <= drain_hit[b];
        end else if (drain_hit[b]) begin
          patch_rest_valid[b] <= patch_rest_valid[b] || drain_full[b];
          patch_next_valid[b] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (read_request[b]) begin
        last_read_row[b] <= read_row[b];
      end
      if (read_last[b]) begin
        capture_row[b] <= last_read_row[b];
      end
    end
  end

  // The patch of each bank loads through its own clock gate, because its
  // enable comes late, after the freeze and the bank's read decision.
  for (genvar b = 0; b < BANKS; b++) begin : g_patch
    logic        patch_clk;
    logic [47:0] word;

    clock_gate u_patch_gate (
      .clk(clk),
      .enable(drain_hit[b]),
      .test_enable(scan_en),
      .gated_clk(patch_clk)
    );

    always_ff @(posedge patch_clk) begin
      word <= apply_write(word, drain_data[b], drain_full[b]);
    end

    assign patch_data[b] = word;
  end

  // C3 forwarding
  // The newest value of each field wins: C5 writes, then the bank's queue from
  // newest to oldest, then the patch, then the captured word. Each bank merges
  // its own captured word, and an operation frozen in C3 keeps its merged word
  // in its hold register instead.
  function automatic logic [47:0] overlay_c5(input logic [47:0] word, input logic [WRITE_PORTS-1:0] hits);
    logic [47:0] result;
    result = word;
    for (int k = 0; k < WRITE_PORTS; k++) begin
      if (c5_valid[k] && hits[k]) begin
        result = apply_write(result, c5_word[k], k < FULL_PORTS);
      end
    end
    return result;
  endfunction

  // C5 index matches
  // Each stage compares its index with the C5 writes a cycle ahead, from the
  // indices that will meet there, and registers the result. The C5 writes and
  // the stage indices hold together through a freeze, so the matches stay
  // exact for its whole length. The append link's index is picked late, so
  // the lists compare every list's tail and pick the match instead.
  logic [WRITE_PORTS-1:0] c5_hits_a3;
  logic [WRITE_PORTS-1:0] c5_hits_a4;
  logic [WRITE_PORTS-1:0] c5_hits_b3;
  logic [WRITE_PORTS-1:0] c5_hits_b4;

  assign match_index[0] = a2_index;
  assign match_index[1] = a3_index;
  assign match_index[2] = b2_index;
  assign match_index[3] = b3_index;

  always_ff @(posedge advance_clk) begin
    for (int k = 0; k < WRITE_PORTS; k++) begin
      if (k == APPEND_PORT) begin
        c5_hits_a3[k] <= append_tail_hits[0];
        c5_hits_a4[k] <= append_tail_hits[1];
        c5_hits_b3[k] <= append_tail_hits[2];
        c5_hits_b4[k] <= append_tail_hits[3];
      end else begin
        c5_hits_a3[k] <= write_index[k] == a2_index;
        c5_hits_a4[k] <= write_index[k] == a3_index;
        c5_hits_b3[k] <= write_index[k] == b2_index;
        c5_hits_b4[k] <= write_index[k] == b3_index;
      end
    end
  end

  logic [47:0] bank_word [BANKS];

  // Queue rows against the captured row
  // Every queue entry is matched with the captured row a cycle ahead, from
  // the row it will hold and the row that will be captured, and the match is
  // registered. The compares with the C5 rows are made before the enqueue
  // decision, which only selects one.
  logic [BANKS-1:0][QUEUE_DEPTH-1:0] entry_match;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      logic [7:0]             row_next;
      logic [WRITE_PORTS-1:0] c5_row_match;
      row_next = read_last[b] ? last_read_row[b] : capture_row[b];
      for (int k = 0; k < WRITE_PORTS; k++) begin
        c5_row_match[k] = c5_index[k][10:3] == row_next;
      end
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        entry_match[b][e] <= queue_row[b][e] == row_next;
        for (int k = 0; k < WRITE_PORTS; k++) begin
          if (c5_enqueue[b][k] && ring_slot(queue_head[b], 3'(queue_count[b]) + c5_rank[k]) == QUEUE_INDEX'(e)) begin
            entry_match[b][e] <= c5_row_match[k];
          end
        end
      end
    end
  end

  // Queue forwarding
  // The newest matching entry gives the next field and the newest matching
  // full write the rest, each picked one-hot by age, so that no entry's data
  // passes through a multiplexer by age.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [QUEUE_DEPTH-1:0][2:0] age;
      logic [QUEUE_DEPTH-1:0]      hit;
      logic [QUEUE_DEPTH-1:0]      newest;
      logic [QUEUE_DEPTH-1:0]      newest_full;
      logic [47:0]                 queued_word;
      logic [NEXT_HIGH:NEXT_LOW]   queued_next;

      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        age[e] = 3'(e) >= 3'(queue_head[b]) ? 3'(e) - 3'(queue_head[b])
                                             : 3'(e) + 3'(QUEUE_DEPTH) - 3'(queue_head[b]);
        hit[e] = age[e] < queue_count[b] && entry_match[b][e];
      end
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        newest[e] = hit[e];
        newest_full[e] = hit[e] && queue_full[b][e];
        for (int f = 0; f < QUEUE_DEPTH; f++) begin
          if (f != e && age[f] > age[e]) begin
            newest[e] = newest[e] && !hit[f];
            newest_full[e] = newest_full[e] && !(hit[f] && queue_full[b][f]);
          end
        end
      end

      queued_word = '0;
      queued_next = '0;
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        queued_word = queued_word | ({48{newest_full[e]}} & queue_data[b][e]);
        queued_next = queued_next | ({11{newest[e]}} & queue_data[b][e][NEXT_HIGH:NEXT_LOW]);
      end

      bank_word[b] = capture_data[b];
      if (patch_rest_valid[b]) begin
        bank_word[b] = patch_data[b];
      end
      if (patch_next_valid[b]) begin
        bank_word[b][NEXT_HIGH:NEXT_LOW] = patch_data[b][NEXT_HIGH:NEXT_LOW];
      end
      if (newest_full != '0) begin
        bank_word[b] = queued_word;
      end
      if (newest != '0) begin
        bank_word[b][NEXT_HIGH:NEXT_LOW] = queued_next;
      end
    end
  end

  logic [47:0] a3_source;
  logic [47:0] b3_source;
  logic [47:0] a3_merged;
  logic [47:0] b3_merged;

  assign a3_source = a3_held ? a3_hold_word : bank_word[bank_of(a3_index[2:0], a3_index[7:5])];
  assign b3_source = b3_held ? b3_hold_word : bank_word[bank_of(b3_index[2:0], b3_index[7:5])];
  assign a3_merged = overlay_c5(a3_source, c5_hits_a3);
  assign b3_merged = overlay_c5(b3_source, c5_hits_b3);

  // C4 base words
  // C4 adds the writes that the previous C4 left in C5. During a freeze the
  // base register absorbs them, because they leave C5 as they enter a queue.
  logic [47:0] a4_forwarded;
  logic [47:0] a4_word_in;
  logic [47:0] b4_forwarded;

  assign a4_forwarded = overlay_c5(a4_base, c5_hits_a4);
  assign b4_forwarded = overlay_c5(b4_base, c5_hits_b4);

  // A head's registers are its newest value, and a drop in this cycle has
  // already relinked the tail, which may be this context.
  always_comb begin
    a4_word_in = head_hit ? head_hit_word : a4_forwarded;
    if (link_valid && link_index == a4_index) begin
      a4_word_in[NEXT_HIGH:NEXT_LOW] = link_next;
    end
  end

  // Pipeline advance
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      a2_valid <= 1'b0;
      a3_valid <= 1'b0;
      a4_valid <= 1'b0;
      a3_held <= 1'b0;
      a2_flagged <= 1'b0;
      a3_flagged <= 1'b0;
      a4_flagged <= 1'b0;
      b2_valid <= 1'b0;
      b3_valid <= 1'b0;
      b4_valid <= 1'b0;
      b3_held <= 1'b0;
    end else if (freeze) begin
      a3_held <= a3_valid;
      b3_held <= b3_valid;
      a2_flagged <= a2_flagged || doorbell_accepted;
      a3_flagged <= a3_flagged || doorbell_accepted;
      a4_flagged <= a4_flagged || doorbell_accepted;
    end else begin
      a2_valid <= take_a;
      a3_valid <= a2_valid;
      a4_valid <= a3_valid;
      a3_held <= 1'b0;
      a2_flagged <= opa_flagged || doorbell_accepted;
      a3_flagged <= a2_flagged || doorbell_accepted;
      a4_flagged <= a3_flagged || doorbell_accepted;
      b2_valid <= refill_valid;
      b3_valid <= b2_valid;
      b4_valid <= b3_valid;
      b3_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (freeze) begin
      a3_hold_word <= a3_merged;
      b3_hold_word <= b3_merged;
      a4_base <= a4_forwarded;
      b4_base <= b4_forwarded;
    end else begin
      a4_base <= a3_merged;
      b4_base <= b3_merged;
    end
  end

  always_ff @(posedge advance_clk) begin
    a2_kind <= opa_kind;
    a2_index <= opa_index;
    a2_payload <= opa_payload;
    a3_kind <= a2_kind;
    a3_index <= a2_index;
    a3_payload <= a2_payload;
    a4_kind <= a3_kind;
    a4_index <= a3_index;
    a4_payload <= a3_payload;
    b2_chain <= refill_chain;
    b2_index <= refill_index;
    b3_chain <= b2_chain;
    b3_index <= b2_index;
    b4_chain <= b3_chain;
    b4_index <= b3_index;
  end

  // Head snoop request, and the operation that makes it in the next cycle
  assign snoop_valid = a3_valid;
  assign snoop_index = a3_index;
  assign snoop_c2_valid = a2_valid;
  assign snoop_c2_index = a2_index;

  // C4 event semantics
  logic [4:0]  event_nump;
  logic [4:0]  event_seq;
  logic [15:0] event_stream;
  logic        context_disabled;
  logic        ring_empty_flagged;
  logic [47:0] new_word;
  logic        event_kind;
  logic        forwarded_disabled;

  assign event_nump = a4_payload[4:0];
  assign event_seq = a4_payload[9:5];
  assign event_stream = a4_payload[25:10];
  assign context_disabled = a4_word_in[1:0] == STATE_DISABLED;
  assign ring_empty_flagged = a4_flagged || doorbell_accepted;
  assign event_kind = a4_kind == KIND_ACK || a4_kind == KIND_NRDY || a4_kind == KIND_ERDY
                      || a4_kind == KIND_DOORBELL;

  always_comb begin
    new_word = a4_word_in;
    case (a4_kind)
      KIND_ACK: begin
        new_word[14:10] = event_nump;
        new_word[47:43] = event_seq;
      end
      KIND_NRDY: begin
        new_word[14:10] = '0;
        if (a4_word_in[1:0] == STATE_READY) begin
          new_word[1:0] = STATE_PARKED;
        end
      end
      KIND_ERDY: begin
        new_word[14:10] = event_nump;
        if (a4_word_in[1:0] == STATE_PARKED) begin
          new_word[1:0] = STATE_READY;
        end
      end
      KIND_DOORBELL: begin
        new_word[WORK] = 1'b1;
        new_word[30:15] = event_stream;
      end
      KIND_RING_EMPTY: begin
        if (!ring_empty_flagged) begin
          new_word[WORK] = 1'b0;
        end
      end
      // A register write keeps the list membership of a listed context, so
      // that disabling it leaves the chain intact until the scheduler drops it.
      KIND_REG_WRITE: begin
        new_word = register_wdata;
        new_word[LISTED] = a4_word_in[LISTED];
        if (a4_word_in[LISTED]) begin
          new_word[NEXT_HIGH:NEXT_LOW] = a4_word_in[NEXT_HIGH:NEXT_LOW];
        end
      end
      default: begin
      end
    endcase
    if (context_disabled && a4_kind != KIND_REG_WRITE) begin
      new_word = a4_word_in;
    end
  end

  // Whether slot A writes the context, by its state: bit 0 for an enabled
  // context and bit 1 for a disabled one, which only a register write changes.
  // For a hit, the lists test each head's own state, so that the decision does
  // not wait for the head select: from the select through the disabled test,
  // it reached every head's clock gates last (-0.254 ns at sign-off on the
  // refill-code build). slot_a_write is the decision for a context that no
  // head holds, from the forwarded word, which is then the C4 word.
  assign forwarded_disabled = a4_forwarded[1:0] == STATE_DISABLED;
  assign slot_a_write_state[0] = a4_kind == KIND_REG_WRITE || event_kind
                                 || (a4_kind == KIND_RING_EMPTY && !ring_empty_flagged);
  assign slot_a_write_state[1] = a4_kind == KIND_REG_WRITE;

  assign slot_a_valid = a4_valid;
  assign slot_a_index = a4_index;
  assign slot_a_word = new_word;
  assign slot_a_write = slot_a_write_state[forwarded_disabled];
  // Readiness and append test
  // Both are taken per kind from the few base fields that decide them, so
  // that they do not wait for the whole new word. The readiness is that of
  // the new word for every kind that writes it, a disabled context included.
  // The other kinds never load a head and give zero. A head that slot A hits
  // is always listed, so an append never comes from a hit, and the test and
  // the list are taken from the forwarded word without the head select. The
  // drop relink touches only next, which neither reads. For a hit, the lists
  // apply the per-kind rule to each head's own word.
  logic payload_ready;

  assign payload_ready = register_wdata[1:0] == STATE_READY && register_wdata[WORK] && register_wdata[14:10] != 5'd0;

  always_comb begin
    slot_a_rule = '0;
    case (a4_kind)
      KIND_ACK: slot_a_rule[0] = event_nump != 5'd0;
      KIND_ERDY: slot_a_rule[1] = event_nump != 5'd0;
      KIND_DOORBELL: slot_a_rule[2] = 1'b1;
      KIND_REG_WRITE: slot_a_rule[3] = payload_ready;
      default: begin
      end
    endcase
  end

  logic forwarded_ready;
  logic forwarded_state_ready;
  logic forwarded_state_parked;

  assign forwarded_state_ready = a4_forwarded[1:0] == STATE_READY;
  assign forwarded_state_parked = a4_forwarded[1:0] == STATE_PARKED;
  assign forwarded_ready = (slot_a_rule[0] && forwarded_state_ready && a4_forwarded[WORK])
                           || (slot_a_rule[1] && (forwarded_state_ready || forwarded_state_parked) && a4_forwarded[WORK])
                           || (slot_a_rule[2] && forwarded_state_ready && a4_forwarded[14:10] != 5'd0)
                           || slot_a_rule[3];

  assign slot_a_ready = forwarded_ready;
  assign slot_a_append = !head_hit && forwarded_ready && !a4_forwarded[LISTED];
  assign slot_a_list = a4_kind == KIND_REG_WRITE ? register_wdata[5:3] : a4_forwarded[5:3];

  // Slot-B install
  assign install_valid = b4_valid;
  assign install_chain = b4_chain;
  assign install_index = b4_index;
  assign install_word = b4_forwarded;

  // Results
  logic register_kind;

  assign register_kind = a4_kind == KIND_REG_READ || a4_kind == KIND_REG_WRITE;

  logic slot_a_done;

  assign slot_a_done = a4_valid && !freeze;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reg_done <= 1'b0;
      drop_event <= 1'b0;
      count_valid <= 1'b0;
    end else begin
      reg_done <= slot_a_done && register_kind;
      drop_event <= slot_a_done && event_kind && context_disabled;
      count_valid <= slot_a_done && (new_word[4:0] & 5'b11011) != (a4_word_in[4:0] & 5'b11011);
    end
  end

  always_ff @(posedge clk) begin
    if (slot_a_done) begin
      reg_rdata <= a4_word_in;
      count_old_state <= a4_word_in[1:0];
      count_old_port <= a4_word_in[4:3];
      count_new_state <= new_word[1:0];
      count_new_port <= new_word[4:3];
    end
  end

endmodule
