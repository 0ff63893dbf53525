// Stall trace of the workload run, bound into xhci_sched for tests/workload_seeds.py --trace
`timescale 1ns/1ps

module stall_monitor (
  input logic             clk,
  input logic             init_done,
  input logic [3:0]       fifo_valid,
  input logic [3:0]       fifo_pop,
  input logic             opa_valid,
  input logic             opa_ready,
  input logic [7:0]       opa_banks,
  input logic             freeze,
  input logic [7:0][2:0]  queue_count,
  input logic [3:0]       c5_valid,
  input logic [3:0][7:0]  c5_banks,
  input logic [7:0]       bank_overflow,
  input logic             refill_valid,
  input logic [7:0]       read_request,
  input logic [3:0]       write_valid,
  input logic [3:0][7:0]  write_banks,
  input logic [31:0]      eligible,
  input logic [31:0]      resident,
  input logic             grant_valid,
  input logic             burst_valid,
  input logic             burst_ready
);

  int cycle = 0;

  function automatic string queues();
    string text;
    text = "";
    for (int b = 0; b < 8; b++)
      text = {text, $sformatf("%0d", queue_count[b])};
    return text;
  endfunction

  function automatic string bank_bits(input logic [7:0] banks);
    string text;
    text = "";
    for (int b = 0; b < 8; b++)
      text = {text, banks[b] ? "1" : "0"};
    return text;
  endfunction

  // C5 writes per bank, in port order slot A, write-back, drop link, append link
  function automatic string c5_writes();
    string text;
    text = "";
    for (int k = 0; k < 4; k++)
      if (c5_valid[k])
        for (int b = 0; b < 8; b++)
          if (c5_banks[k][b])
            text = {text, $sformatf(" %s>b%0d", k == 0 ? "A" : (k == 1 ? "wb" : (k == 2 ? "drop" : "app")), b)};
    return text;
  endfunction

  function automatic int lowest(input logic [7:0] banks);
    for (int b = 0; b < 8; b++)
      if (banks[b])
        return b;
    return -1;
  endfunction

  // Each line names one core cycle, counted like the bench's cycle numbers. Banks are listed from 0 to 7.
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (init_done) begin
      string writes;
      writes = "";
      if (!freeze)
        for (int k = 0; k < 4; k++)
          if (write_valid[k])
            writes = {writes, $sformatf(" %0d", lowest(write_banks[k]))};
      $display("OPS %0d read_a %0d read_b %0d writes%s", cycle, opa_valid && opa_ready ? lowest(opa_banks) : -1,
               lowest(read_request & ~(opa_valid && opa_ready ? opa_banks : 8'h0)), writes);
      if (fifo_valid != 4'b0 && fifo_pop == 4'b0) begin
        if (freeze)
          $display("STALL %0d slot_a freeze overflow %s queues %s c5%s", cycle, bank_bits(bank_overflow), queues(),
                   c5_writes());
        else if (opa_valid && !opa_ready)
          $display("STALL %0d slot_a queue_full bank %0d queues %s c5%s", cycle, lowest(opa_banks), queues(),
                   c5_writes());
        else
          $display("STALL %0d slot_a other queues %s", cycle, queues());
      end
      if (!(burst_valid && burst_ready))
        $display("STALL %0d burst %s grant %0d eligible %0d resident %0d refill %0d queues %s%s", cycle,
                 freeze ? "freeze" : "idle", grant_valid, $countones(eligible), $countones(resident), refill_valid,
                 queues(), c5_writes());
    end
  end

endmodule

bind xhci_sched stall_monitor u_stall_monitor (
  .clk(core_clk),
  .init_done(u_context_pipe.init_done),
  .fifo_valid(fifo_valid),
  .fifo_pop(fifo_pop),
  .opa_valid(opa_valid),
  .opa_ready(opa_ready),
  .opa_banks(opa_banks),
  .freeze(freeze),
  .queue_count(u_context_pipe.queue_count),
  .c5_valid(u_context_pipe.c5_valid),
  .c5_banks(u_context_pipe.c5_banks),
  .bank_overflow(u_context_pipe.bank_overflow),
  .refill_valid(refill_valid),
  .read_request(u_context_pipe.read_request),
  .write_valid(write_valid),
  .write_banks(u_context_pipe.write_banks),
  .eligible(u_burst_scheduler.eligible),
  .resident(u_burst_scheduler.resident_next),
  .grant_valid(grant_valid),
  .burst_valid(burst_valid),
  .burst_ready(burst_ready)
);
