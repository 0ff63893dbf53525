// Original against mutated FIFO region, on the global clock of a multiclock proof
module fifo_miter (
  input        link_clk,
  input        core_clk,
  input        link_rst_n,
  input        write_valid,
  input [22:0] write_data,
  input        read_pop
);

  // Outputs of each copy, in one vector
  wire [26:0] original;
  wire [26:0] mutant;

  fifo_region_original u_original (
    .link_clk(link_clk), .core_clk(core_clk), .link_rst_n(link_rst_n),
    .write_valid(write_valid), .write_data(write_data), .credit(original[26]),
    .read_valid(original[25]), .read_data(original[22:0]), .read_pop(read_pop),
    .read_head_shown(original[24]), .read_next_shown(original[23])
  );

  fifo_region_mutant u_mutant (
    .link_clk(link_clk), .core_clk(core_clk), .link_rst_n(link_rst_n),
    .write_valid(write_valid), .write_data(write_data), .credit(mutant[26]),
    .read_valid(mutant[25]), .read_data(mutant[22:0]), .read_pop(read_pop),
    .read_head_shown(mutant[24]), .read_next_shown(mutant[23])
  );

  // Functional mode
  // Both clocks and every input are free in every step, since the two clocks are asynchronous and the reset pin may
  // change at any time. The reset synchronizers have no asynchronous clear, so each domain's reset asserts and
  // releases right after a clock edge of its own, as in the design.
  always @* begin
    assert (original == mutant);
  end

endmodule
