// Self-checking test of intake_fifo alone at depths 8, 12, 16, 20 and 24
`timescale 1ns/1ps

module intake_fifo_depths_tb;

  localparam int DEPTH_COUNT = 5;
  localparam int WIDTH = 23;
  localparam int HOLD_CYCLES = 300;
  localparam int QUIET_CYCLES = 24;
  localparam int MIN_WRAPS = 3;
  localparam int REPORT_LIMIT = 4;

  // Error kinds
  localparam int ONE_BIT = 0;
  localparam int SEQUENCE = 1;
  localparam int WRAPS = 2;
  localparam int DATA = 3;
  localparam int CREDIT = 4;
  localparam int RESET_CREDIT = 5;
  localparam int TIMEOUT = 6;
  localparam int KIND_COUNT = 7;

  // Clocks
  logic link_clk = 1'b0;
  logic core_clk = 1'b0;

  always #4.0 link_clk = !link_clk;

  initial begin
    #1.3;
    forever #3.9 core_clk = !core_clk;
  end

  // Pins that the top ties for functional operation
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  function automatic logic [31:0] scramble(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int gray_to_binary(logic [31:0] gray);
    logic [31:0] binary;
    binary = gray;
    for (int shift = 1; shift < 32; shift *= 2) begin
      binary ^= binary >> shift;
    end
    return int'(binary);
  endfunction

  function automatic logic [31:0] binary_to_gray(int binary);
    return 32'(binary) ^ (32'(binary) >> 1);
  endfunction

  string summary [DEPTH_COUNT];
  bit    depth_failed [DEPTH_COUNT];
  bit    depth_finished [DEPTH_COUNT];
  int    finished_count = 0;

  for (genvar d = 0; d < DEPTH_COUNT; d++) begin : g_depth
    localparam int DEPTH = 8 + 4 * d;
    localparam int POINTER_WIDTH = $clog2(2 * DEPTH);
    localparam int FIRST_CODE = 2 ** (POINTER_WIDTH - 1) - DEPTH;
    localparam int LAST_CODE = FIRST_CODE + 2 * DEPTH - 1;
    localparam logic [POINTER_WIDTH-1:0] FIRST_GRAY = POINTER_WIDTH'(binary_to_gray(FIRST_CODE));

    logic             link_rst_n = 1'b0;
    logic             link_reset_n;
    logic             core_link_reset_n;
    logic             link_valid = 1'b0;
    logic             write_valid;
    logic [WIDTH-1:0] write_data = '0;
    logic             credit;
    logic             read_valid;
    logic [WIDTH-1:0] read_data;
    logic             read_pop = 1'b0;

    // Resets as in the top
    reset_sync #(
      .STAGES(2)
    ) u_link_reset_core_sync (
      .clk(core_clk),
      .reset_in_n(link_rst_n),
      .test_mode(test_mode),
      .reset_out_n(core_link_reset_n)
    );

    reset_sync #(
      .STAGES(3)
    ) u_link_reset_link_sync (
      .clk(link_clk),
      .reset_in_n(link_rst_n),
      .test_mode(test_mode),
      .reset_out_n(link_reset_n)
    );

    intake_fifo #(
      .FIFO_DEPTH(DEPTH),
      .WIDTH(WIDTH)
    ) u_fifo (
      .link_clk(link_clk),
      .link_reset_n(link_reset_n),
      .core_clk(core_clk),
      .core_link_reset_n(core_link_reset_n),
      .scan_en(scan_en),
      .write_valid(write_valid),
      .write_data(write_data),
      .credit(credit),
      .read_valid(read_valid),
      .read_data(read_data),
      .read_pop(read_pop),
      .read_head_shown(),
      .read_next_shown()
    );

    // The link layer is reset by the same pin, so it drops valid at once.
    assign write_valid = link_valid && link_rst_n;

    // Bookkeeping
    int errors [KIND_COUNT];
    logic [WIDTH-1:0] expected [$];
    int credits = 0;
    int send_percent = 0;
    int pop_percent = 0;
    int link_cycle = 0;
    int restart_count = 0;
    int restart_first = 0;
    int restart_last = 0;
    int last_activity = 0;
    bit in_link_reset = 1'b1;
    int headers_written = 0;
    int headers_read = 0;
    int write_steps = 0;
    int read_steps = 0;
    int write_wraps = 0;
    int read_wraps = 0;
    int rest_checks = 0;
    logic [31:0] link_random = 32'h9e37_79b9 ^ 32'(d * 7919 + 1);
    logic [31:0] core_random = 32'h85eb_ca6b ^ 32'(d * 104729 + 3);

    task automatic report(int kind, string message);
      errors[kind]++;
      if (errors[kind] <= REPORT_LIMIT) begin
        $display("depth %0d at %0.1f ns: %s", DEPTH, $realtime, message);
      end
    endtask

    // Pointer steps
    task automatic check_step(
      input  string                    name,
      input  logic [POINTER_WIDTH-1:0] previous,
      input  logic [POINTER_WIDTH-1:0] current,
      output bit                       wrapped
    );
      int previous_binary;
      int current_binary;
      int next_binary;
      previous_binary = gray_to_binary(32'(previous));
      current_binary = gray_to_binary(32'(current));
      next_binary = previous_binary == LAST_CODE ? FIRST_CODE : previous_binary + 1;
      wrapped = current_binary < previous_binary;
      if ($countones(previous ^ current) != 1) begin
        report(ONE_BIT, $sformatf("%s pointer %b -> %b changes %0d bits", name, previous, current,
                                  $countones(previous ^ current)));
      end
      if (current_binary != next_binary) begin
        report(SEQUENCE, $sformatf("%s pointer moves from binary %0d to %0d, expected %0d", name, previous_binary,
                                   current_binary, next_binary));
      end
    endtask

    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] write_previous;
    bit                       write_tracked = 1'b0;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [POINTER_WIDTH-1:0] read_previous;
    bit                       read_tracked = 1'b0;
    bit                       write_wrapped;
    bit                       read_wrapped;

    // Pointers at the synchronizer inputs, sampled in the middle of their own clock's cycle. A move back to the first
    // code happens only with the domain in reset, so tracking restarts there.
    always @(negedge link_clk) begin
      write_pointer = u_fifo.u_write_pointer_sync.data_in;
      if (!link_reset_n) begin
        write_tracked = 1'b0;
      end else if (!write_tracked) begin
        if (write_pointer != FIRST_GRAY) begin
          report(SEQUENCE, $sformatf("write pointer leaves reset at %b, expected %b", write_pointer, FIRST_GRAY));
        end
        write_previous = write_pointer;
        write_tracked = 1'b1;
      end else if (write_pointer != write_previous) begin
        check_step("write", write_previous, write_pointer, write_wrapped);
        write_steps++;
        write_wraps += int'(write_wrapped);
        write_previous = write_pointer;
      end
    end

    always @(negedge core_clk) begin
      read_pointer = u_fifo.u_read_pointer_sync.data_in;
      if (!core_link_reset_n) begin
        read_tracked = 1'b0;
      end else if (!read_tracked) begin
        if (read_pointer != FIRST_GRAY) begin
          report(SEQUENCE, $sformatf("read pointer leaves reset at %b, expected %b", read_pointer, FIRST_GRAY));
        end
        read_previous = read_pointer;
        read_tracked = 1'b1;
      end else if (read_pointer != read_previous) begin
        check_step("read", read_previous, read_pointer, read_wrapped);
        read_steps++;
        read_wraps += int'(read_wrapped);
        read_previous = read_pointer;
      end
    end

    // Link-layer model
    // It counts and spends credits in the middle of each link cycle. Credits seen while the pin is low are dropped,
    // as the interface requires.
    always @(negedge link_clk) begin
      link_cycle++;

      if (!link_reset_n) begin
        in_link_reset = 1'b1;
      end else if (core_link_reset_n) begin
        in_link_reset = 1'b0;
      end
      if (in_link_reset && credit) begin
        report(RESET_CREDIT, "credit while in link reset");
      end

      if (!link_rst_n) begin
        credits = 0;
        restart_count = 0;
      end else if (credit) begin
        last_activity = link_cycle;
        credits++;
        if (restart_count == 0) begin
          restart_first = link_cycle;
        end
        restart_count++;
        restart_last = link_cycle;
      end

      if (credits + expected.size() > DEPTH) begin
        report(CREDIT, $sformatf("%0d credits and %0d entries held exceed the depth", credits, expected.size()));
      end

      link_valid = 1'b0;
      link_random = scramble(link_random);
      if (link_rst_n && credits > 0 && link_random % 100 < 32'(send_percent)) begin
        link_random = scramble(link_random);
        write_data = link_random[WIDTH+3:4];
        link_valid = 1'b1;
        last_activity = link_cycle;
        credits--;
      end
    end

    always @(posedge link_clk) begin
      if (write_valid) begin
        expected.push_back(write_data);
        headers_written++;
      end
    end

    // Core model
    // The pop is decided in the middle of a core cycle, so the header at the output is checked there.
    always @(negedge core_clk) begin
      if (!core_link_reset_n) begin
        expected.delete();
      end

      core_random = scramble(core_random);
      read_pop = core_random % 100 < 32'(pop_percent);
      if (read_valid) begin
        if (expected.size() == 0) begin
          report(DATA, $sformatf("header %h shown with none outstanding", read_data));
        end else if (read_pop) begin
          if (read_data !== expected[0]) begin
            report(DATA, $sformatf("header %0d reads %h, expected %h", headers_read, read_data, expected[0]));
          end
          void'(expected.pop_front());
          last_activity = link_cycle;
          headers_read++;
        end
      end
    end

    // Phases
    task automatic run_traffic(int headers, int send, int pop);
      int target;
      int waited;
      target = headers_written + headers;
      waited = 0;
      send_percent = send;
      pop_percent = pop;
      while (headers_written < target) begin
        @(posedge link_clk);
        waited++;
        if (waited > 20 * headers + 200) begin
          report(TIMEOUT, $sformatf("only %0d of %0d headers sent", headers - (target - headers_written), headers));
          break;
        end
      end
    endtask

    // At rest the credits held by the link layer and the headers held by the FIFO add up to the depth.
    task automatic settle(string label, bit drain);
      int waited;
      waited = 0;
      send_percent = 0;
      pop_percent = drain ? 100 : 0;
      last_activity = link_cycle;
      while (link_cycle - last_activity <= QUIET_CYCLES) begin
        @(posedge link_clk);
        waited++;
        if (waited > 8 * DEPTH + 200) begin
          report(TIMEOUT, $sformatf("%s: no rest", label));
          break;
        end
      end
      rest_checks++;
      if (credits + expected.size() != DEPTH) begin
        report(CREDIT, $sformatf("%s: %0d credits and %0d entries held at rest", label, credits, expected.size()));
      end
      if (read_valid != (expected.size() != 0)) begin
        report(DATA, $sformatf("%s: read_valid %b with %0d entries held", label, read_valid, expected.size()));
      end
      if (drain && expected.size() != 0) begin
        report(DATA, $sformatf("%s: %0d entries left after draining", label, expected.size()));
      end
    endtask

    // After release the link layer waits idle, and exactly DEPTH credits must arrive in consecutive link cycles.
    task automatic check_restart(string label);
      int waited;
      waited = 0;
      send_percent = 0;
      while (!(restart_count >= DEPTH && link_cycle - restart_last > QUIET_CYCLES)) begin
        @(posedge link_clk);
        waited++;
        if (waited > DEPTH + 100) begin
          report(TIMEOUT, $sformatf("%s: %0d restart credits", label, restart_count));
          break;
        end
      end
      if (restart_count != DEPTH) begin
        report(CREDIT, $sformatf("%s: %0d credits returned", label, restart_count));
      end else if (restart_last - restart_first + 1 != DEPTH) begin
        report(CREDIT, $sformatf("%s: credits spread over %0d link cycles", label, restart_last - restart_first + 1));
      end
      settle(label, 1'b0);
    endtask

    task automatic pulse_link_reset(real fall_offset, int low_cycles, real rise_offset);
      @(posedge link_clk);
      #(fall_offset);
      link_rst_n = 1'b0;
      repeat (low_cycles) @(posedge link_clk);
      #(rise_offset);
      link_rst_n = 1'b1;
    endtask

    // Core reset's sweep, as seen by the FIFO
    task automatic core_hold(string label);
      pop_percent = 0;
      send_percent = 100;
      repeat (HOLD_CYCLES) @(posedge core_clk);
      if (credits != 0 || expected.size() != DEPTH) begin
        report(CREDIT, $sformatf("%s: %0d credits and %0d entries held when full", label, credits, expected.size()));
      end
      settle({label, ", held"}, 1'b0);
    endtask

    // Test sequence
    initial begin
      foreach (errors[i]) begin
        errors[i] = 0;
      end

      repeat (6) @(posedge link_clk);
      #(0.37 + 0.61 * d);
      link_rst_n = 1'b1;
      check_restart("initial restart");

      run_traffic(4 * DEPTH, 100, 100);
      run_traffic(4 * DEPTH, 70, 45);
      settle("traffic, entries held", 1'b0);
      settle("traffic, drained", 1'b1);

      core_hold("core hold");
      settle("core hold, drained", 1'b1);

      // Link reset in mid-traffic, then an idle restart
      send_percent = 100;
      pop_percent = 60;
      repeat (3 * DEPTH) @(posedge link_clk);
      pulse_link_reset(1.13 + 0.29 * d, 5, 2.71);
      check_restart("link reset in traffic");
      run_traffic(2 * DEPTH, 90, 70);
      settle("link reset in traffic, drained", 1'b1);

      // Link reset in mid-traffic, with a header sent at the first credit
      send_percent = 100;
      pop_percent = 85;
      repeat (2 * DEPTH + 3) @(posedge link_clk);
      pulse_link_reset(3.07 - 0.31 * d, 7, 0.59);
      run_traffic(3 * DEPTH, 100, 50);
      settle("link reset, first header at once", 1'b0);
      settle("link reset, first header at once, drained", 1'b1);

      // Link reset with the FIFO full behind a core hold
      pop_percent = 0;
      send_percent = 100;
      repeat (HOLD_CYCLES) @(posedge core_clk);
      if (expected.size() != DEPTH) begin
        report(CREDIT, $sformatf("%0d entries held before the link reset, expected a full FIFO", expected.size()));
      end
      pulse_link_reset(2.17, 4, 2.93);
      check_restart("link reset in a core hold");

      run_traffic(6 * DEPTH, 95, 80);
      settle("final, drained", 1'b1);

      if (write_wraps < MIN_WRAPS || read_wraps < MIN_WRAPS) begin
        report(WRAPS, $sformatf("write pointer wrapped %0d times, read pointer %0d times", write_wraps, read_wraps));
      end

      depth_failed[d] = errors.sum() != 0;
      summary[d] = $sformatf("depth %2d: %s  headers %0d/%0d, pointer changes %0d/%0d, wraps %0d/%0d, rest checks %0d",
                             DEPTH, depth_failed[d] != 0 ? "FAIL" : "pass", headers_written, headers_read,
                             write_steps, read_steps, write_wraps, read_wraps, rest_checks);
      if (depth_failed[d] != 0) begin
        summary[d] = $sformatf("%s\n  errors: one-bit %0d, sequence %0d, wraps %0d, data %0d, credit %0d", summary[d],
                               errors[ONE_BIT], errors[SEQUENCE], errors[WRAPS], errors[DATA], errors[CREDIT]);
        summary[d] = $sformatf("%s, reset credit %0d, time-out %0d", summary[d], errors[RESET_CREDIT],
                               errors[TIMEOUT]);
      end
      depth_finished[d] = 1'b1;
      finished_count++;
    end
  end

  // Results
  task automatic print_results();
    int failed;
    failed = 0;
    for (int i = 0; i < DEPTH_COUNT; i++) begin
      if (depth_finished[i]) begin
        $display("%s", summary[i]);
        failed += int'(depth_failed[i]);
      end else begin
        $display("depth %2d: FAIL  did not finish", 8 + 4 * i);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", DEPTH_COUNT - failed, failed);
    if (failed != 0) begin
      $fatal(1, "intake FIFO depth test failed");
    end
  endtask

  initial begin
    wait (finished_count == DEPTH_COUNT);
    print_results();
    $finish;
  end

  initial begin
    #1ms;
    $display("time-out at %0.1f ns", $realtime);
    print_results();
  end

endmodule
