// Slot-A source arbiter and decoder (stage C0).
// Seven sources compete round-robin: the four header FIFOs, the doorbell
// queue, the ring-empty update queue and the register block's context access.
// Every source is decoded into an operation before the choice, the winner's
// is registered toward context_pipe, and a header of the reserved type or
// with dci 0 is popped and counted instead. Nothing is taken before the
// initialization sweep has finished.
// The arbiter also follows its ring-empty updates down to C4, so that the
// doorbell port can hold off while one of them takes effect.
module event_arbiter (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             link_reset_n,
  input  logic             scan_en,
  input  logic             init_done,
  input  logic             doorbell_accepted,
  input  logic             freeze,

  // header FIFOs
  input  logic [3:0]       fifo_head_shown,
  input  logic [3:0]       fifo_next_shown,
  input  logic [3:0][22:0] fifo_data,
  output logic [3:0]       fifo_pop,

  // doorbell queue
  input  logic             doorbell_push,
  input  logic             doorbell_more,
  input  logic [5:0]       doorbell_slot,
  input  logic [4:0]       doorbell_target,
  input  logic [7:0]       doorbell_banks,
  input  logic [15:0]      doorbell_stream,
  output logic             doorbell_pop,

  // ring-empty updates
  input  logic             update_push,
  input  logic             update_more,
  input  logic [10:0]      update_index,
  input  logic             update_flagged,
  output logic             update_pop,

  // register context access
  input  logic             register_valid,
  input  logic             register_write,
  input  logic [10:0]      register_index,
  output logic             register_taken,

  // slot-A operation
  output logic             opa_valid,
  input  logic             opa_ready,
  output logic [2:0]       opa_kind,
  output logic [10:0]      opa_index,
  output logic [7:0]       opa_banks,
  output logic [4:0]       opa_nump,
  output logic [4:0]       opa_seq,
  output logic [15:0]      opa_stream,
  output logic             opa_flagged,

  output logic             header_dropped,
  output logic             ring_empty_at_c4
);

  localparam logic [2:0] KIND_DOORBELL = 3'd3;
  localparam logic [2:0] KIND_RING_EMPTY = 3'd4;
  localparam logic [2:0] KIND_REG_READ = 3'd5;
  localparam logic [2:0] KIND_REG_WRITE = 3'd6;

  localparam int SOURCES = 7;
  localparam int SOURCE_DOORBELL = 4;
  localparam int SOURCE_UPDATE = 5;
  localparam int SOURCE_REGISTER = 6;

  // Requests
  // The FIFOs, the doorbell queue and the update queue are placed far apart,
  // so each one's request is a register here, loaded a cycle ahead from its
  // fill and the pop in flight. A FIFO's copy follows the FIFO's own output
  // valid and is reset with the link, like that flag.
  logic [3:0]         fifo_request;
  logic               doorbell_request;
  logic               update_request;
  logic [SOURCES-1:0] request;
  logic               take;
  logic [SOURCES-1:0] winner;

  always_ff @(posedge clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      fifo_request <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        fifo_request[p] <= fifo_request[p] ? !fifo_pop[p] || fifo_next_shown[p] : fifo_head_shown[p];
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      doorbell_request <= 1'b0;
      update_request <= 1'b0;
    end else begin
      doorbell_request <= doorbell_pop ? doorbell_more || doorbell_push : doorbell_request || doorbell_push;
      update_request <= update_pop ? update_more || update_push : update_request || update_push;
    end
  end

  assign request = {register_valid, update_request, doorbell_request, fifo_request};

  // Round-robin choice
  // The sources above the last winner come first, lowest first, and then the
  // rest. For each pair of sources a register says whether the second is
  // ahead of the first, loaded from the winner at each take, so a request
  // passes one AND-OR term on its way to the winner and each of those
  // registers drives a single gate.
  logic [SOURCES-1:0][SOURCES-1:0] ahead;
  logic [SOURCES-1:0][SOURCES-1:0] ahead_next;
  logic [SOURCES-1:0]              mask_next;

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      winner[i] = request[i] && (request & ahead[i]) == '0;
    end
  end

  always_comb begin
    for (int j = 0; j < SOURCES; j++) begin
      mask_next[j] = 1'b0;
      for (int i = 0; i < j; i++) begin
        mask_next[j] = mask_next[j] || winner[i];
      end
    end
    for (int i = 0; i < SOURCES; i++) begin
      for (int j = 0; j < SOURCES; j++) begin
        if (j < i) begin
          ahead_next[i][j] = mask_next[j] || !mask_next[i];
        end else if (j > i) begin
          ahead_next[i][j] = mask_next[j] && !mask_next[i];
        end else begin
          ahead_next[i][j] = 1'b0;
        end
      end
    end
  end

  assign take = init_done && |request && (!opa_valid || opa_ready);

  // After a reset the lower sources are ahead, as after a win of the highest.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i < SOURCES; i++) begin
        for (int j = 0; j < SOURCES; j++) begin
          ahead[i][j] <= j < i;
        end
      end
    end else if (take) begin
      ahead <= ahead_next;
    end
  end

  // Pops
  assign fifo_pop = take ? winner[3:0] : 4'b0;
  assign doorbell_pop = take && winner[SOURCE_DOORBELL];
  assign update_pop = take && winner[SOURCE_UPDATE];
  assign register_taken = take && winner[SOURCE_REGISTER];

  // Source decode
  // Every source is decoded before the choice, and the winner only selects
  // among one-hot terms, so that no decode waits for it.
  localparam int WORD_WIDTH = 3 + 11 + 8 + 1;

  function automatic logic [7:0] bank_onehot(input logic [2:0] dci_low, input logic [2:0] slot_low);
    return 8'(1) << (dci_low ^ slot_low);
  endfunction

  logic [SOURCES-1:0][WORD_WIDTH-1:0] source_word;
  logic [WORD_WIDTH-1:0]              chosen_word;
  logic [2:0]                         kind_next;
  logic [10:0]                        index_next;
  logic [7:0]                         banks_next;
  logic                               drop;
  logic [9:0]                         header_counts;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      source_word[p] = {
        {1'b0, fifo_data[p][1:0]},
        {fifo_data[p][7:2], fifo_data[p][12:8]},
        bank_onehot(fifo_data[p][10:8], fifo_data[p][4:2]),
        fifo_data[p][1:0] == 2'd3 || fifo_data[p][12:8] == 5'd0
      };
    end
    source_word[SOURCE_DOORBELL] = {
      KIND_DOORBELL,
      {doorbell_slot, doorbell_target},
      doorbell_banks,
      1'b0
    };
    source_word[SOURCE_UPDATE] = {
      KIND_RING_EMPTY,
      update_index,
      bank_onehot(update_index[2:0], update_index[7:5]),
      1'b0
    };
    source_word[SOURCE_REGISTER] = {
      register_write ? KIND_REG_WRITE : KIND_REG_READ,
      register_index,
      bank_onehot(register_index[2:0], register_index[7:5]),
      1'b0
    };
    chosen_word = '0;
    header_counts = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (winner[s]) begin
        chosen_word = chosen_word | source_word[s];
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (winner[p]) begin
        header_counts = header_counts | fifo_data[p][22:13];
      end
    end
  end

  assign {kind_next, index_next, banks_next, drop} = chosen_word;

  // Operation register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      opa_valid <= 1'b0;
      opa_kind <= '0;
      opa_flagged <= 1'b0;
      header_dropped <= 1'b0;
    end else begin
      header_dropped <= take && drop;
      if (take) begin
        opa_valid <= !drop;
        opa_kind <= kind_next;
      end else if (opa_ready) begin
        opa_valid <= 1'b0;
      end

      // A ring-empty update keeps collecting accepted doorbells while it waits
      // here, so that it cannot clear work that a doorbell has just set.
      if (take) begin
        opa_flagged <= winner[SOURCE_UPDATE] && (update_flagged || doorbell_accepted);
      end else if (doorbell_accepted && opa_kind == KIND_RING_EMPTY) begin
        opa_flagged <= 1'b1;
      end
    end
  end

  // The data registers share one clock gate that opens on a take, because
  // the take comes late, after the freeze. The bank is also kept one-hot,
  // because the freeze and the read ports need it early in the cycle.
  logic take_clk;

  clock_gate u_take_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(take_clk)
  );

  always_ff @(posedge take_clk) begin
    opa_index <= index_next;
    opa_banks <= banks_next;
    opa_nump <= header_counts[9:5];
    opa_seq <= header_counts[4:0];
    opa_stream <= winner[SOURCE_DOORBELL] ? doorbell_stream : 16'd0;
  end

  // Ring-empty updates in C2 to C4
  // These follow the context pipeline's own stage valids, which load on a
  // take and advance in every cycle without a freeze.
  logic [2:0] ring_empty_stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ring_empty_stage <= '0;
    end else if (!freeze) begin
      ring_empty_stage <= {ring_empty_stage[1:0], opa_valid && opa_ready && opa_kind == KIND_RING_EMPTY};
    end
  end

  assign ring_empty_at_c4 = ring_empty_stage[2];

endmodule
