// Burst tracker of one port: 64 tags, the burst commands in flight and their
// doorbell flags. Tags are taken lowest first from a free mask, and the
// scheduler's command is registered here and written into the SRAM at its tag
// one cycle after the grant. A completion frees an allocated tag at once, and a
// ring-empty one also reads the command back for its context index, two cycles
// later.
module burst_tracker (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        doorbell_accepted,

  // allocation and command store
  input  logic        alloc,
  output logic [5:0]  next_tag,
  output logic [6:0]  free_count,
  input  logic        store_select,
  input  logic [63:0] store_command,

  // completion lookup
  input  logic        lookup_valid,
  input  logic [5:0]  lookup_tag,
  input  logic        lookup_ring_empty,
  output logic        read_ready,

  output logic        result_valid,
  output logic [10:0] result_index,
  output logic        result_flagged,
  output logic        stale_completion
);

  // Lookup against the free mask
  logic [63:0] free_mask;
  logic [63:0] doorbell_flag;
  logic        lookup_allocated;
  logic        lookup_flag;
  logic        release_tag;

  assign lookup_allocated = !free_mask[lookup_tag];
  assign lookup_flag = doorbell_flag[lookup_tag];
  assign release_tag = lookup_valid && lookup_allocated;

  // Mask update and lowest free tag
  // The lowest free tag is found with and without the allocation, which
  // comes late from the scheduler and so only selects between the two.
  logic [63:0] free_mask_next;
  logic [63:0] released_mask;
  logic [63:0] taken_mask;
  logic [5:0]  next_tag_next;

  always_comb begin
    released_mask = free_mask;
    if (release_tag) begin
      released_mask[lookup_tag] = 1'b1;
    end
    taken_mask = released_mask;
    taken_mask[next_tag] = 1'b0;
    if (release_tag && lookup_tag == next_tag) begin
      taken_mask[next_tag] = 1'b1;
    end
    free_mask_next = alloc ? taken_mask : released_mask;
  end

  // The encoder works on groups of eight to keep the priority chains short.
  function automatic logic [5:0] lowest_free(input logic [63:0] mask);
    logic [7:0]      group_free;
    logic [7:0][2:0] group_lowest;
    logic [5:0]      lowest;
    logic            group_found;
    for (int g = 0; g < 8; g++) begin
      group_free[g] = |mask[8*g +: 8];
      group_lowest[g] = '0;
      for (int b = 7; b >= 0; b--) begin
        if (mask[8*g + b]) begin
          group_lowest[g] = 3'(b);
        end
      end
    end
    lowest = '0;
    group_found = 1'b0;
    for (int g = 0; g < 8; g++) begin
      if (group_free[g] && !group_found) begin
        lowest = {3'(g), group_lowest[g]};
        group_found = 1'b1;
      end
    end
    return lowest;
  endfunction

  assign next_tag_next = alloc ? lowest_free(taken_mask) : lowest_free(released_mask);

  // Tag state
  // doorbell_accepted is registered at the port, so it shows a doorbell one
  // cycle after its acceptance. At allocation it stands for the cycle before
  // the grant's S2 cycle, and a doorbell in the S2 cycle itself reaches the
  // new flag in the next cycle like any other allocated tag.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      free_mask <= '1;
      doorbell_flag <= '0;
      next_tag <= '0;
      free_count <= 7'd64;
    end else begin
      if (alloc || release_tag) begin
        free_mask <= free_mask_next;
        next_tag <= next_tag_next;
        free_count <= free_count - 7'(alloc) + 7'(release_tag);
      end
      for (int t = 0; t < 64; t++) begin
        if (alloc && next_tag == 6'(t)) begin
          doorbell_flag[t] <= doorbell_accepted;
        end else if (doorbell_accepted) begin
          doorbell_flag[t] <= 1'b1;
        end
      end
    end
  end

  // Command store, one cycle after the grant
  // Each tracker registers the scheduler's command and its own tag at its
  // pins. The command loads while S2 grants on this port, the tag in every
  // cycle, and the cycle after an allocation writes what they took in it. The
  // enable also keeps synthesis from merging the four trackers' copies.
  logic        store_valid;
  logic [5:0]  store_tag;
  logic [63:0] store_data;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    store_tag <= next_tag;
    if (store_select) begin
      store_data <= store_command;
    end
  end

  // Command SRAM
  // A store takes the port, and a ring-empty lookup waits for a cycle
  // without one (read_ready).
  logic        read_enable;

  // Only the context index of a command is read back.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_ready = !store_valid;
  assign read_enable = lookup_valid && lookup_ring_empty;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_command_ram (
    .A_CLK(clk),
    .A_MEN(store_valid || read_enable),
    .A_WEN(store_valid),
    .A_REN(read_enable),
    .A_ADDR(store_valid ? store_tag : lookup_tag),
    .A_DIN(store_data),
    .A_DLY(1'b1),
    .A_DOUT(read_word),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(6'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

  // Result pipeline
  // The read data is captured right at the macro because its clock-to-output
  // takes most of the cycle. Flags keep collecting doorbells on the way.
  logic read_pending;
  logic read_flag;
  logic capture_clk;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
      read_flag <= 1'b0;
      result_valid <= 1'b0;
      result_flagged <= 1'b0;
      stale_completion <= 1'b0;
    end else begin
      read_pending <= read_enable && lookup_allocated;
      read_flag <= lookup_flag || doorbell_accepted;
      result_valid <= read_pending;
      result_flagged <= read_flag || doorbell_accepted;
      stale_completion <= lookup_valid && !lookup_allocated;
    end
  end

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  // The context index is {slot, dci}, command bits [13:8] and [18:14].
  always_ff @(posedge capture_clk) begin
    result_index <= {read_word[13:8], read_word[18:14]};
  end

endmodule
