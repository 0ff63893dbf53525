// Burst scheduler over the 32 resident heads. S0 registers each head's own
// eligibility after every update of the cycle, S1 takes one
// action per cycle (a grant, or a drop of a head that is not eligible for a
// reason of its own) round-robin over ports, control before bulk, then over
// the chains of a list, and S2 applies it: credits and sequence, tag, host
// credits and the burst command, which leaves through a two-entry skid buffer.
module burst_scheduler (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   freeze,

  // heads
  input  logic [31:0][47:0]      head_word,
  input  logic [31:0][10:0]      head_index,
  input  logic [31:0]            head_ready_next,
  input  logic [31:0]            resident_next,
  input  logic [31:0]            busy_heads,

  // S2 action toward the lists, applied when not frozen
  output logic                   action_pending,
  output logic [31:0]            action_select,
  output logic [4:0]             action_chain,
  output logic [10:0]            action_index,
  output logic                   action_remove,
  output logic [47:0]            action_word,

  // trackers
  input  logic [3:0][6:0]        free_count_p,
  input  logic [3:0][5:0]        next_tag_p,
  output logic [3:0]             alloc_p,
  output logic [3:0]             store_select_p,
  output logic [63:0]            store_command,

  // host credits
  input  logic [3:0][7:0]        host_credits_p,
  input  logic [3:0][7:0]        host_returned_p,
  input  logic [3:0][8:0]        host_sum_p,
  input  logic [3:0][4:0]        return_credits_p,
  output logic                   grant_valid,
  output logic [1:0]             grant_port,
  output logic [4:0]             grant_length,

  // burst commands
  output logic                   burst_valid,
  output logic [63:0]            burst_data,
  input  logic                   burst_ready
);

  localparam int CHAINS = 32;
  localparam int PORTS = 4;
  localparam int PORT_CHAINS = 8;
  localparam int CONTROL_CHAINS = 2;
  localparam int BULK_CHAINS = 6;

  localparam int LISTED = 2;

  // Registers that hold through a freeze
  // They share one clock gate, so that the freeze reaches the gate and not
  // every flop.
  logic advance_clk;

  clock_gate u_advance_gate (
    .clk(clk),
    .enable(!freeze),
    .test_enable(scan_en),
    .gated_clk(advance_clk)
  );

  // S0 eligibility
  logic [CHAINS-1:0] eligible;
  logic [CHAINS-1:0] droppable;

  always_ff @(posedge advance_clk or negedge reset_n) begin
    if (!reset_n) begin
      eligible <= '0;
      droppable <= '0;
    end else begin
      eligible <= resident_next & head_ready_next;
      droppable <= resident_next & ~head_ready_next;
    end
  end

  // Device limit of each head
  // A grant empties the head exactly when its credits are its limit and
  // within the port's credits.
  logic [CHAINS-1:0][4:0] device_limit;
  logic [CHAINS-1:0]      credit_limited;

  always_comb begin
    for (int c = 0; c < CHAINS; c++) begin
      logic [4:0] burst_limit;
      logic [4:0] credits;
      credits = head_word[c][14:10];
      burst_limit = {1'b0, head_word[c][9:6]} + 5'd1;
      credit_limited[c] = credits <= burst_limit;
      device_limit[c] = credits < burst_limit ? credits : burst_limit;
    end
  end

  // S2 registers
  // The chain is kept one-hot twice, once for the field selects here and once
  // toward the lists, so that neither copy carries the other's load. The head
  // fields that the burst length and the grant arithmetic need are taken at
  // S1. A head in S2 was under no update in the S1 cycle except a new link,
  // because S1 skips heads under an operation and the chain in S2.
  logic              s2_valid;
  logic [4:0]        s2_chain;
  logic [CHAINS-1:0] s2_select;
  logic              s2_grant;
  logic [1:0]        s2_port;
  logic [4:0]        s2_device_length;
  logic              s2_covered;
  logic              s2_exceeded;
  logic              s2_credit_limited;
  logic [4:0]        s2_credits;
  logic [4:0]        s2_seq;

  assign s2_port = s2_chain[4:3];

  // S2 head and burst length
  logic [47:0] s2_word;
  logic [10:0] s2_index;
  logic [4:0]  s2_host;
  logic [4:0]  s2_length;
  logic        s2_granting;

  always_comb begin
    s2_word = '0;
    s2_index = '0;
    for (int c = 0; c < CHAINS; c++) begin
      if (s2_select[c]) begin
        s2_word = s2_word | head_word[c];
        s2_index = s2_index | head_index[c];
      end
    end
  end

  // The host credits are below the limit when not covered, so their low
  // bits are the whole count.
  assign s2_host = host_credits_p[s2_port][4:0];
  assign s2_granting = s2_valid && s2_grant;

  // Next host credits of each port
  // The limit of each port's choice is compared with the credits that the
  // port will have when the choice's grant is in S2, which takes the compare
  // off the S2 cycle. These credits assume no freeze, which comes late and
  // only selects at the S2 compare registers.
  // A limit is at most 16, so the compare needs only the low five bits of
  // the sum before its saturation at 255 and whether a higher bit is set. A
  // grant of the port's own credits leaves their high bits and the return,
  // and a sum that wraps below zero sets high bits, as saturation gives 255.
  logic [PORTS-1:0][4:0] next_low;
  logic [PORTS-1:0]      next_high;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [5:0] difference;
      difference = {1'b0, host_sum_p[p][4:0]} - {1'b0, s2_device_length};
      if (!(s2_granting && s2_port == 2'(p))) begin
        next_low[p] = host_sum_p[p][4:0];
        next_high[p] = host_sum_p[p][8:5] != 4'd0;
      end else if (s2_covered) begin
        next_low[p] = difference[4:0];
        next_high[p] = host_sum_p[p][8:5] != {3'd0, difference[5]};
      end else begin
        next_low[p] = return_credits_p[p];
        next_high[p] = host_credits_p[p][7:5] != 3'd0;
      end
    end
  end

  assign s2_length = s2_covered ? s2_device_length : s2_host;

  // S1 port room, net of the grant in S2
  // A grant leaves its port a host credit exactly when the head's own limit is
  // below the port's credits, since the length is the smaller of the two.
  logic [PORTS-1:0] port_room;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic here;
      logic host_room;
      logic tag_room;
      here = s2_granting && s2_port == 2'(p);
      host_room = here ? s2_exceeded : host_credits_p[p] != 8'd0;
      tag_room = here ? free_count_p[p] > 7'd1 : free_count_p[p] != 7'd0;
      port_room[p] = host_room && tag_room;
    end
  end

  // S1 candidates
  // Each port's choice is made twice, with and without room for a grant, so
  // that the room, which waits on the S2 grant, only selects between them.
  logic [CHAINS-1:0] grant_candidate;
  logic [CHAINS-1:0] open_candidate;
  logic [CHAINS-1:0] drop_candidate;

  always_comb begin
    for (int c = 0; c < CHAINS; c++) begin
      logic excluded;
      excluded = busy_heads[c] || (s2_valid && s2_select[c]);
      grant_candidate[c] = eligible[c] && port_room[c / PORT_CHAINS] && !excluded;
      open_candidate[c] = (eligible[c] || droppable[c]) && !excluded;
      drop_candidate[c] = droppable[c] && !excluded;
    end
  end

  // S1 round-robin
  logic [1:0]           port_pointer;
  logic [PORTS-1:0]     control_pointer;
  logic [PORTS-1:0][2:0] bulk_pointer;
  logic [PORTS-1:0]     port_control;
  logic [PORTS-1:0]     port_any;
  logic [PORTS-1:0][2:0] port_choice;

  function automatic logic [4:0] port_pick(input logic [PORT_CHAINS-1:0] request, input logic control_first,
                                           input logic [2:0] bulk_first);
    logic [CONTROL_CHAINS-1:0] control_request;
    logic [BULK_CHAINS-1:0]    bulk_request;
    logic                      control;
    logic                      found;
    logic [2:0]                bulk_choice;
    logic [2:0]                choice;
    control_request = request[CONTROL_CHAINS-1:0];
    bulk_request = request[PORT_CHAINS-1:CONTROL_CHAINS];
    control = |control_request;

    found = 1'b0;
    bulk_choice = '0;
    for (int i = 0; i < 2 * BULK_CHAINS; i++) begin
      if (!found && i >= int'(bulk_first) && bulk_request[i % BULK_CHAINS]) begin
        found = 1'b1;
        bulk_choice = 3'(i % BULK_CHAINS);
      end
    end

    if (control) begin
      choice = control_request[control_first] ? {2'b00, control_first} : {2'b00, !control_first};
    end else begin
      choice = bulk_choice + 3'(CONTROL_CHAINS);
    end
    return {control || |bulk_request, control, choice};
  endfunction

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [4:0] open_pick;
      logic [4:0] drop_pick;
      open_pick = port_pick(open_candidate[p * PORT_CHAINS +: PORT_CHAINS], control_pointer[p], bulk_pointer[p]);
      drop_pick = port_pick(drop_candidate[p * PORT_CHAINS +: PORT_CHAINS], control_pointer[p], bulk_pointer[p]);
      {port_any[p], port_control[p], port_choice[p]} = port_room[p] ? open_pick : drop_pick;
    end
  end

  // Head fields of each port's choice, ahead of the port round-robin
  logic [PORTS-1:0][4:0] port_device_length;
  logic [PORTS-1:0]      port_covered;
  logic [PORTS-1:0]      port_exceeded;
  logic [PORTS-1:0]      port_credit_limited;
  logic [PORTS-1:0][4:0] port_credits;
  logic [PORTS-1:0][4:0] port_seq;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [4:0] c;
      c = {2'(p), port_choice[p]};
      port_device_length[p] = device_limit[c];
      port_covered[p] = next_high[p] || device_limit[c] <= next_low[p];
      port_exceeded[p] = next_high[p] || device_limit[c] < next_low[p];
      port_credit_limited[p] = credit_limited[c];
      port_credits[p] = head_word[c][14:10];
      port_seq[p] = head_word[c][47:43];
    end
  end

  logic              any_action;
  logic [1:0]        chosen_port;
  logic [PORTS-1:0]  port_chosen;
  logic [2:0]        chosen_slot;
  logic [4:0]        chosen_chain;
  logic [CHAINS-1:0] chosen_select;

  always_comb begin
    logic found;
    found = 1'b0;
    chosen_port = '0;
    port_chosen = '0;
    for (int i = 0; i < 2 * PORTS; i++) begin
      if (!found && i >= int'(port_pointer) && port_any[i % PORTS]) begin
        found = 1'b1;
        chosen_port = 2'(i % PORTS);
        port_chosen[i % PORTS] = 1'b1;
      end
    end
    any_action = |port_any;
    chosen_slot = port_choice[chosen_port];
    chosen_chain = {chosen_port, chosen_slot};
    for (int c = 0; c < CHAINS; c++) begin
      chosen_select[c] = port_chosen[c / PORT_CHAINS] && port_choice[c / PORT_CHAINS] == 3'(c % PORT_CHAINS);
    end
  end

  // S2 fields of the choice
  // They load in every cycle that is not frozen, because S2 uses them only
  // with s2_valid, and so only the valid flags wait for the skid room.
  logic [4:0] chosen_device_length;
  logic       chosen_covered;
  logic       chosen_exceeded;
  logic       chosen_credit_limited;
  logic [4:0] chosen_credits;
  logic [4:0] chosen_seq;

  always_comb begin
    chosen_device_length = '0;
    chosen_covered = 1'b0;
    chosen_exceeded = 1'b0;
    chosen_credit_limited = 1'b0;
    chosen_credits = '0;
    chosen_seq = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (port_chosen[p]) begin
        chosen_device_length = chosen_device_length | port_device_length[p];
        chosen_covered = chosen_covered | port_covered[p];
        chosen_exceeded = chosen_exceeded | port_exceeded[p];
        chosen_credit_limited = chosen_credit_limited | port_credit_limited[p];
        chosen_credits = chosen_credits | port_credits[p];
        chosen_seq = chosen_seq | port_seq[p];
      end
    end
  end

  // Skid room
  // S1 acts only when the command it may produce has a free entry two cycles
  // on, counting the one that S2 writes now and the one that leaves now.
  logic [1:0] skid_count;
  logic       skid_pop;
  logic       skid_push;
  logic [2:0] skid_after;
  logic       hold;
  logic       take;

  assign skid_pop = burst_valid && burst_ready;
  assign skid_push = s2_granting && !freeze;
  assign skid_after = 3'(skid_count) + 3'(skid_push) - 3'(skid_pop);
  assign hold = skid_after > 3'd1;
  assign take = any_action && !hold;

  always_ff @(posedge advance_clk or negedge reset_n) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
      s2_chain <= '0;
      s2_select <= '0;
      action_select <= '0;
      s2_grant <= 1'b0;
      port_pointer <= '0;
      control_pointer <= '0;
      bulk_pointer <= '0;
    end else begin
      s2_valid <= any_action && !hold;
      action_select <= hold ? '0 : chosen_select;
      s2_chain <= chosen_chain;
      s2_select <= chosen_select;
      s2_grant <= |(chosen_select & grant_candidate);
      if (take) begin
        port_pointer <= chosen_port + 1'b1;
        if (port_control[chosen_port]) begin
          control_pointer[chosen_port] <= !chosen_slot[0];
        end else if (chosen_slot == 3'(PORT_CHAINS - 1)) begin
          bulk_pointer[chosen_port] <= '0;
        end else begin
          bulk_pointer[chosen_port] <= chosen_slot - 3'(CONTROL_CHAINS - 1);
        end
      end
    end
  end

  // A frozen S2 keeps its action while credit returns go on and no grant
  // leaves, so its compares follow the credits until it applies.
  always_ff @(posedge clk) begin
    if (freeze) begin
      s2_covered <= {3'd0, s2_device_length} <= host_returned_p[s2_port];
      s2_exceeded <= {3'd0, s2_device_length} < host_returned_p[s2_port];
    end else begin
      s2_covered <= chosen_covered;
      s2_exceeded <= chosen_exceeded;
    end
  end

  always_ff @(posedge advance_clk) begin
    s2_device_length <= chosen_device_length;
    s2_credit_limited <= chosen_credit_limited;
    s2_credits <= chosen_credits;
    s2_seq <= chosen_seq;
  end

  // S2 action
  // The new credits and sequence come from the S1 copies, so that the lists
  // see them without the wide head select.
  logic        s2_remove;
  logic [63:0] command;

  assign s2_remove = !s2_grant || (s2_credit_limited && s2_covered);

  always_comb begin
    action_word = s2_word;
    action_word[14:10] = s2_credits;
    action_word[47:43] = s2_seq;
    if (s2_grant) begin
      action_word[14:10] = s2_credits - s2_length;
      action_word[47:43] = s2_seq + s2_length;
    end
    action_word[LISTED] = !s2_remove;
  end

  assign action_pending = s2_valid;
  assign action_chain = s2_chain;
  assign action_index = s2_index;
  assign action_remove = s2_remove;

  assign command = {18'd0, s2_word[30:15], s2_seq, s2_length, s2_word[5], s2_index[4:0],
                    s2_index[10:5], s2_port, next_tag_p[s2_port]};

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      alloc_p[p] = skid_push && s2_port == 2'(p);
    end
  end

  assign grant_valid = skid_push;
  assign grant_port = s2_port;
  assign grant_length = s2_length;

  // Each tracker registers the command for its store while S2 grants on its
  // port, frozen or not, so that the freeze does not reach its data flops.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      store_select_p[p] = s2_granting && s2_port == 2'(p);
    end
  end

  assign store_command = command;

  // Skid buffer
  logic [63:0] skid_second;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      skid_count <= '0;
      burst_valid <= 1'b0;
    end else begin
      skid_count <= skid_after[1:0];
      burst_valid <= skid_after != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop) begin
      burst_data <= skid_second;
    end
    if (skid_push) begin
      if (skid_count == 2'd0 || (skid_count == 2'd1 && skid_pop)) begin
        burst_data <= command;
      end else begin
        skid_second <= command;
      end
    end
  end

endmodule
