// Slot-A source arbiter and decoder (stage C0).
// Seven sources compete round-robin: the four header FIFOs, the doorbell
// queue, the ring-empty update queue and the register block's context access.
// The winner is decoded into an operation and registered toward context_pipe,
// and a header of the reserved type or with dci 0 is popped and counted
// instead. Nothing is taken before the initialization sweep has finished.
// The arbiter also follows its ring-empty updates down to C4, so that the
// doorbell port can hold off while one of them takes effect.
module event_arbiter (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             init_done,
  input  logic             doorbell_accepted,
  input  logic             freeze,

  // header FIFOs
  input  logic [3:0]       fifo_valid,
  input  logic [3:0][22:0] fifo_data,
  output logic [3:0]       fifo_pop,

  // doorbell queue
  input  logic             doorbell_valid,
  input  logic [5:0]       doorbell_slot,
  input  logic [4:0]       doorbell_target,
  input  logic [15:0]      doorbell_stream,
  output logic             doorbell_pop,

  // ring-empty updates
  input  logic             update_valid,
  input  logic [10:0]      update_index,
  input  logic             update_flagged,
  output logic             update_pop,

  // register context access
  input  logic             register_valid,
  input  logic             register_write,
  input  logic [10:0]      register_index,
  input  logic [47:0]      register_wdata,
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
  output logic [47:0]      opa_wdata,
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
  logic [SOURCES-1:0] request;

  assign request = {register_valid, update_valid, doorbell_valid, fifo_valid};

  // Round-robin choice
  // The mask keeps the sources above the last winner, and the lowest request
  // inside it wins before the lowest request overall.
  logic [SOURCES-1:0] priority_mask;
  logic [SOURCES-1:0] masked_request;
  logic [SOURCES-1:0] winner;
  logic               take;

  assign masked_request = request & priority_mask;

  always_comb begin
    winner = '0;
    if (|masked_request) begin
      winner = masked_request & (~masked_request + 1'b1);
    end else begin
      winner = request & (~request + 1'b1);
    end
  end

  assign take = init_done && |request && (!opa_valid || opa_ready);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      priority_mask <= '0;
    end else if (take) begin
      priority_mask <= ~((winner << 1) - 1'b1);
    end
  end

  // Pops
  assign fifo_pop = take ? winner[3:0] : 4'b0;
  assign doorbell_pop = take && winner[SOURCE_DOORBELL];
  assign update_pop = take && winner[SOURCE_UPDATE];
  assign register_taken = take && winner[SOURCE_REGISTER];

  // Header decode
  // Each FIFO's head is checked before the choice, so the operation register
  // loads on take alone and only opa_valid waits for the check.
  logic [22:0] header;
  logic [3:0]  header_invalid;
  logic        drop;

  always_comb begin
    header = '0;
    for (int p = 0; p < 4; p++) begin
      header_invalid[p] = fifo_data[p][1:0] == 2'd3 || fifo_data[p][12:8] == 5'd0;
      if (winner[p]) begin
        header = header | fifo_data[p];
      end
    end
  end

  assign drop = |(winner[3:0] & header_invalid);

  // Operation decode
  logic [2:0]  kind_next;
  logic [10:0] index_next;

  always_comb begin
    kind_next = '0;
    index_next = '0;
    if (|winner[3:0]) begin
      kind_next = {1'b0, header[1:0]};
      index_next = {header[7:2], header[12:8]};
    end
    if (winner[SOURCE_DOORBELL]) begin
      kind_next = KIND_DOORBELL;
      index_next = {doorbell_slot, doorbell_target};
    end
    if (winner[SOURCE_UPDATE]) begin
      kind_next = KIND_RING_EMPTY;
      index_next = update_index;
    end
    if (winner[SOURCE_REGISTER]) begin
      kind_next = register_write ? KIND_REG_WRITE : KIND_REG_READ;
      index_next = register_index;
    end
  end

  // Bank of each source's index, decoded before the choice, so that the
  // winner only selects a one-hot value.
  function automatic logic [7:0] bank_onehot(input logic [2:0] dci_low, input logic [2:0] slot_low);
    return 8'(1) << (dci_low ^ slot_low);
  endfunction

  logic [SOURCES-1:0][7:0] source_banks;
  logic [7:0]              banks_next;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      source_banks[p] = bank_onehot(fifo_data[p][10:8], fifo_data[p][4:2]);
    end
    source_banks[SOURCE_DOORBELL] = bank_onehot(doorbell_target[2:0], doorbell_slot[2:0]);
    source_banks[SOURCE_UPDATE] = bank_onehot(update_index[2:0], update_index[7:5]);
    source_banks[SOURCE_REGISTER] = bank_onehot(register_index[2:0], register_index[7:5]);
    banks_next = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (winner[s]) begin
        banks_next = banks_next | source_banks[s];
      end
    end
  end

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
    opa_nump <= header[22:18];
    opa_seq <= header[17:13];
    opa_stream <= winner[SOURCE_DOORBELL] ? doorbell_stream : 16'd0;
    opa_wdata <= winner[SOURCE_REGISTER] ? register_wdata : 48'd0;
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
