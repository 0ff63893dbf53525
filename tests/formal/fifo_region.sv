// One intake FIFO with both synchronizers of link_rst_n, wired as in xhci_sched in the functional mode
module fifo_region (
  input  logic        link_clk,
  input  logic        core_clk,
  input  logic        link_rst_n,
  input  logic        write_valid,
  input  logic [22:0] write_data,
  output logic        credit,
  output logic        read_valid,
  output logic [22:0] read_data,
  input  logic        read_pop,
  output logic        read_head_shown,
  output logic        read_next_shown
);

  logic core_link_reset_n;
  logic link_reset_n;

  reset_sync #(
    .STAGES(2)
  ) u_link_reset_core_sync (
    .clk(core_clk),
    .reset_in_n(link_rst_n),
    .test_mode(1'b0),
    .reset_out_n(core_link_reset_n)
  );

  reset_sync #(
    .STAGES(3)
  ) u_link_reset_link_sync (
    .clk(link_clk),
    .reset_in_n(link_rst_n),
    .test_mode(1'b0),
    .reset_out_n(link_reset_n)
  );

  intake_fifo #(
    .FIFO_DEPTH(8),
    .WIDTH(23)
  ) u_intake_fifo (
    .link_clk(link_clk),
    .link_reset_n(link_reset_n),
    .core_clk(core_clk),
    .core_link_reset_n(core_link_reset_n),
    .scan_en(1'b0),
    .write_valid(write_valid),
    .write_data(write_data),
    .credit(credit),
    .read_valid(read_valid),
    .read_data(read_data),
    .read_pop(read_pop),
    .read_head_shown(read_head_shown),
    .read_next_shown(read_next_shown)
  );

endmodule
