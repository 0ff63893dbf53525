// One bank of the endpoint context store: a 256x48 SRAM with its input select
// and the read-capture register at its pins. In a cycle the bank either takes
// the sweep write, a read, or a drained write from its queue, in that order of
// priority. Read data is captured in the cycle after the read and held until
// the next read, because the SRAM's clock-to-output leaves no room for logic.
module context_bank (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        read_request,
  input  logic [7:0]  read_row,

  input  logic        drain_request,
  input  logic [7:0]  drain_row,
  input  logic [47:0] drain_data,
  input  logic        drain_full,

  input  logic        sweep_active,
  input  logic [7:0]  sweep_row,

  output logic        drain_taken,
  output logic [47:0] capture_data
);

  localparam logic [47:0] LINK_MASK = {6'd0, 11'h7ff, 31'd0};

  // Input select
  logic        read_taken;
  logic        memory_enable;
  logic [7:0]  address;
  logic [47:0] write_data;
  logic [47:0] write_mask;

  assign read_taken = read_request && !sweep_active;
  assign drain_taken = drain_request && !read_request && !sweep_active;
  assign memory_enable = sweep_active || read_request || drain_request;

  always_comb begin
    address = drain_row;
    if (read_request) begin
      address = read_row;
    end
    if (sweep_active) begin
      address = sweep_row;
    end
  end

  assign write_data = sweep_active ? 48'd0 : drain_data;
  // A link write touches only the next field, bits [41:31].
  assign write_mask = (sweep_active || drain_full) ? {48{1'b1}} : LINK_MASK;

  logic [47:0] read_word;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_memory (
    .A_CLK(clk),
    .A_MEN(memory_enable),
    .A_WEN(sweep_active || drain_taken),
    .A_REN(read_taken),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(read_word),
    .A_BM(write_mask),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(48'd0),
    .A_BIST_BM(48'd0)
  );

  // Read capture
  logic capture_pending;
  logic capture_clk;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture_pending <= 1'b0;
    end else begin
      capture_pending <= read_taken;
    end
  end

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_pending),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= read_word;
  end

endmodule
