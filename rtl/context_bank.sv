// One bank of the endpoint context store: a 256x48 SRAM with its input select,
// the registers of its queue's head entry and the read-capture register at its
// pins. In a cycle the bank either takes the sweep write, a read, or a drained
// write from its queue, in that order of priority. Read data is captured in the
// cycle after the read and held until the next read, because the SRAM's
// clock-to-output leaves no room for logic.
module context_bank (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             read_request,
  input  logic [7:0]       read_row,

  input  logic             drain_request,
  input  logic [1:0][7:0]  entry_row_next,
  input  logic [1:0][47:0] entry_data_next,
  input  logic [1:0]       entry_full_next,

  input  logic             sweep_active,
  input  logic [7:0]       sweep_row,
  input  logic             init_done_next,

  output logic             drain_taken,
  output logic [47:0]      capture_data
);

  localparam logic [47:0] LINK_MASK = {6'd0, 11'h7ff, 31'd0};

  // Queue head entry
  // The pipeline gives the entry at the queue head and the one behind it as
  // they stand after this cycle's writes, and the bank registers both, with
  // the choice between them: the head if the bank did not drain in this
  // cycle, else the entry behind it. Neither is chosen in the sweep, which
  // gives zero data and a full mask. The data and mask pins are then one gate
  // from registers at the bank, and the late drain decision loads two flops.
  logic             use_head;
  logic             use_second;
  logic [1:0][7:0]  entry_row;
  logic [1:0][47:0] entry_data;
  logic [1:0]       entry_link;
  logic [7:0]       drain_row;
  logic [47:0]      drain_data;
  logic             drain_link;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      use_head <= 1'b0;
      use_second <= 1'b0;
    end else begin
      use_head <= init_done_next && !drain_taken;
      use_second <= drain_taken;
    end
  end

  always_ff @(posedge clk) begin
    entry_row <= entry_row_next;
    entry_data <= entry_data_next;
    entry_link <= ~entry_full_next;
  end

  assign drain_row = ({8{use_head}} & entry_row[0]) | ({8{use_second}} & entry_row[1]);
  assign drain_data = ({48{use_head}} & entry_data[0]) | ({48{use_second}} & entry_data[1]);
  assign drain_link = (use_head && entry_link[0]) || (use_second && entry_link[1]);

  // Input select
  logic        read_taken;
  logic        memory_enable;
  logic [7:0]  address;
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

  // A link write touches only the next field, bits [41:31].
  assign write_mask = drain_link ? LINK_MASK : {48{1'b1}};

  logic [47:0] read_word;

  RM_IHPSG13_1P_256x48_c2_bm_bist u_memory (
    .A_CLK(clk),
    .A_MEN(memory_enable),
    .A_WEN(sweep_active || drain_taken),
    .A_REN(read_taken),
    .A_ADDR(address),
    .A_DIN(drain_data),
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
