// Refill wait order, bound into ready_lists for tests/refill_bound.py
`timescale 1ns/1ps

module refill_monitor (
  input logic             clk,
  input logic             reset_n,
  input logic [31:0]      waiting,
  input logic             retry_sent,
  input logic [4:0]       retry_sent_chain,
  input logic [3:0]       retry_first,
  input logic [31:0][7:0] next_bank_hot,
  input logic [7:0]       retry_valid,
  input logic [7:0][4:0]  retry_chain,
  input logic [7:0][7:0]  retry_row,
  input logic [7:0][4:0]  retry_pointer,
  input logic [31:0][10:0] head_index
);

  int cycle = 0;
  int min_waits = 100;

  bit open_wait [32];
  bit own_retry [32];
  int wait_start [32];
  int wait_bank [32];
  int bank_retries [32];
  int retries [32][32];
  int first_retry [32][32];

  int waits = 0;
  int longest = 0;
  int longest_chain = -1;
  int longest_bank = -1;
  int longest_start = 0;
  int most_bank_retries = 0;
  int most_of_one_chain = 0;
  int violations = 0;
  int faults = 0;
  int candidate_faults = 0;

  // Candidates expected from the previous cycle's waiting chains and pointers
  bit               sampled = 1'b0;
  logic [31:0]      last_waiting;
  logic [31:0][7:0] last_bank_hot;
  logic [31:0][10:0] last_head_index;
  logic [7:0][4:0]  last_pointer;
  logic             last_sent;
  logic [2:0]       last_sent_bank;

  initial begin
    void'($value$plusargs("refill_min_waits=%d", min_waits));
    for (int x = 0; x < 32; x++)
      open_wait[x] = 1'b0;
  end

  function automatic int bank_of_hot(input logic [7:0] hot);
    if ($countones(hot) != 1)
      return -1;
    for (int b = 0; b < 8; b++)
      if (hot[b])
        return b;
    return -1;
  endfunction

  task automatic close_wait(int x, int last, bit ended);
    int length;
    length = last - wait_start[x] + 1;
    if (ended)
      waits++;
    if (length > longest) begin
      longest = length;
      longest_chain = x;
      longest_bank = wait_bank[x];
      longest_start = wait_start[x];
    end
    if (bank_retries[x] > most_bank_retries)
      most_bank_retries = bank_retries[x];
    open_wait[x] = 1'b0;
  endtask

  // Every sample is the state just before a rising edge. A wait covers the
  // cycles in which the chain's waiting bit is set, its own retry included.
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!reset_n) begin
      for (int x = 0; x < 32; x++)
        open_wait[x] = 1'b0;
      sampled = 1'b0;
    end else begin

      // Waits that ended in the cycle before
      for (int x = 0; x < 32; x++)
        if (open_wait[x] && !waiting[x]) begin
          if (!own_retry[x]) begin
            faults++;
            $error("refill monitor: chain %0d stopped waiting on bank %0d in cycle %0d without its retry", x,
                   wait_bank[x], cycle);
          end
          close_wait(x, cycle - 1, 1'b1);
        end

      // Waits that begin
      for (int x = 0; x < 32; x++)
        if (waiting[x] && !open_wait[x]) begin
          open_wait[x] = 1'b1;
          own_retry[x] = 1'b0;
          wait_start[x] = cycle;
          wait_bank[x] = bank_of_hot(next_bank_hot[x]);
          bank_retries[x] = 0;
          for (int y = 0; y < 32; y++)
            retries[x][y] = 0;
          if (wait_bank[x] < 0) begin
            faults++;
            $error("refill monitor: chain %0d waits from cycle %0d with bank bits %b", x, cycle, next_bank_hot[x]);
          end
        end else if (open_wait[x] && bank_of_hot(next_bank_hot[x]) != wait_bank[x]) begin
          faults++;
          $error("refill monitor: chain %0d moved from bank %0d to bank bits %b while waiting, cycle %0d", x,
                 wait_bank[x], next_bank_hot[x], cycle);
        end

      // Each bank's candidate is the first chain from its pointer among the
      // chains that waited on it a cycle before, except after its own retry.
      if (sampled)
        for (int b = 0; b < 8; b++) begin
          int expected;
          expected = -1;
          for (int k = 0; k < 32; k++) begin
            int c;
            c = (int'(last_pointer[b]) + k) % 32;
            if (expected < 0 && last_waiting[c] && last_bank_hot[c][b])
              expected = c;
          end
          if (last_sent && last_sent_bank == 3'(b))
            expected = -1;
          if (retry_valid[b] != (expected >= 0) ||
              (expected >= 0 && (retry_chain[b] != 5'(expected) || retry_row[b] != last_head_index[expected][10:3]))) begin
            candidate_faults++;
            $error("refill monitor: bank %0d candidate %0s chain %0d row %0d in cycle %0d, expected %0s", b,
                   retry_valid[b] ? "valid" : "none", retry_chain[b], retry_row[b], cycle,
                   expected >= 0 ? $sformatf("chain %0d row %0d", expected, last_head_index[expected][10:3]) : "none");
          end
        end
      sampled = 1'b1;
      last_waiting = waiting;
      last_bank_hot = next_bank_hot;
      last_head_index = head_index;
      last_pointer = retry_pointer;
      last_sent = retry_sent;
      last_sent_bank = retry_first[2:0];

      // The retry of this cycle
      if (retry_sent) begin
        int y;
        int bank;
        y = retry_sent_chain;
        bank = retry_first[2:0];
        if (!retry_first[3] || !open_wait[y] || wait_bank[y] != bank) begin
          faults++;
          $error("refill monitor: retry of chain %0d from bank %0d in cycle %0d, which is not a bank it waits on",
                 y, bank, cycle);
        end
        if (open_wait[y])
          own_retry[y] = 1'b1;
        for (int x = 0; x < 32; x++)
          if (x != y && open_wait[x] && wait_bank[x] == bank) begin
            bank_retries[x]++;
            retries[x][y]++;
            if (retries[x][y] == 1)
              first_retry[x][y] = cycle;
            if (retries[x][y] > most_of_one_chain)
              most_of_one_chain = retries[x][y];
            if (retries[x][y] == 2) begin
              violations++;
              $error("refill monitor: chain %0d went twice from bank %0d (cycles %0d and %0d) while chain %0d waited there from cycle %0d",
                     y, bank, first_retry[x][y], cycle, x, wait_start[x]);
            end
          end
      end
    end
  end

  // Waits still open count with their length so far
  final begin
    int open;
    open = 0;
    for (int x = 0; x < 32; x++)
      if (open_wait[x]) begin
        open++;
        close_wait(x, cycle, 1'b0);
      end
    $display("refill monitor: %0d waits ended, %0d still open at cycle %0d", waits, open, cycle);
    if (longest_chain >= 0)
      $display("refill monitor: longest wait chain %0d on bank %0d from cycle %0d, %0d cycles", longest_chain,
               longest_bank, longest_start, longest);
    $display("FIGURE refill_waits %0d", waits);
    $display("FIGURE refill_longest_wait_cycles %0d", longest);
    $display("FIGURE refill_most_bank_retries %0d", most_bank_retries);
    $display("FIGURE refill_most_retries_of_one_chain %0d", most_of_one_chain);
    $display("FIGURE refill_violations %0d", violations);
    $display("FIGURE refill_candidate_faults %0d", candidate_faults);
    if (violations > 0 || faults > 0 || candidate_faults > 0)
      $display("REFILL FAIL: %0d chains went twice from a bank during one wait, %0d other faults, %0d wrong candidates",
               violations, faults, candidate_faults);
    else if (waits < min_waits)
      $display("REFILL FAIL: only %0d waits seen, at least %0d are needed", waits, min_waits);
    else
      $display("REFILL PASS");
  end

endmodule

bind ready_lists refill_monitor u_refill_monitor (
  .clk(clk),
  .reset_n(reset_n),
  .waiting(waiting),
  .retry_sent(retry_sent),
  .retry_sent_chain(retry_sent_chain),
  .retry_first(retry_first),
  .next_bank_hot(next_bank_hot),
  .retry_valid(retry_valid),
  .retry_chain(retry_chain),
  .retry_row(retry_row),
  .retry_pointer(retry_pointer),
  .head_index(head_index)
);
