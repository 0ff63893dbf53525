diff -ru a/tb/xhci_sched_tb.sv b/tb/xhci_sched_tb.sv
--- a/tb/xhci_sched_tb.sv
+++ b/tb/xhci_sched_tb.sv
@@ -38,6 +38,7 @@
   localparam logic [11:0] A_FLIGHT = 12'h050;
   localparam logic [11:0] A_DROPPED = 12'h060;
   localparam logic [11:0] A_STALE = 12'h064;
+  localparam logic [11:0] A_PAUSE = 12'h068;
 
   // state field codes
   localparam int S_DIS = 0;
@@ -146,6 +147,7 @@
   int lcyc = 0;
   int errors = 0;
   int watchdog = 60000;
+  int test_base = 0;
   bit checks_on = 1'b0;
   int fifo_depth = 0;
   string test_name = "workload";
@@ -821,6 +823,81 @@
   endtask
 
   // ------------------------------------------------------------------
+  // PORT_PAUSE
+  //
+  // The bench keeps the register as written, from the cycle of each write's
+  // acknowledge. From the acknowledge that sets bit p, the port's commands
+  // still transferred are counted, as are those offered before the third
+  // cycle after the acknowledge that clears it. The count may reach
+  // PAUSE_LATE, or the count the port had when it was last seen at rest.
+
+  localparam int PAUSE_LATE = 3;
+  localparam int PAUSE_RESUME = 3;
+
+  logic [3:0] pause_bits = 4'h0;
+  bit pause_open [4];
+  int pause_set_at [4];
+  int pause_clear_at [4];
+  int pause_late [4];
+  int pause_allow [4];
+  int pause_resume [4];
+  int pause_late_max = 0;
+  int pause_episodes = 0;
+
+  function automatic void pause_write(logic [3:0] v);
+    for (int p = 0; p < 4; p++) begin
+      if (v[p] && !pause_bits[p]) begin
+        pause_open[p] = 1'b1;
+        pause_set_at[p] = cyc;
+        pause_clear_at[p] = NEVER;
+        pause_late[p] = 0;
+        pause_allow[p] = PAUSE_LATE;
+        pause_resume[p] = -1;
+        pause_episodes++;
+      end
+      if (!v[p] && pause_bits[p])
+        pause_clear_at[p] = cyc;
+    end
+    if (trace)
+      $display("PORT_PAUSE %b from cycle %0d", v, cyc);
+    pause_bits = v;
+    last_activity = cyc;
+  endfunction
+
+  task automatic pause_transfer(logic [63:0] bd, int first);
+    int p;
+    p = int'(bd[7:6]);
+    if (!pause_open[p])
+      return;
+    if (!pause_bits[p] && first >= pause_clear_at[p] + PAUSE_RESUME) begin
+      pause_open[p] = 1'b0;
+      pause_resume[p] = first;
+      return;
+    end
+    pause_late[p]++;
+    if (pause_late[p] > pause_late_max)
+      pause_late_max = pause_late[p];
+    if (pause_late[p] <= pause_allow[p])
+      return;
+    if (pause_bits[p] && pause_allow[p] == PAUSE_LATE)
+      fail($sformatf("port %0d: burst %h is the command number %0d transferred since cycle %0d, whose acknowledge set PORT_PAUSE bit %0d (at most %0d)",
+                     p, bd, pause_late[p], pause_set_at[p], p, PAUSE_LATE));
+    else if (pause_bits[p])
+      fail($sformatf("port %0d: burst %h offered in cycle %0d while PORT_PAUSE bit %0d has been set since cycle %0d and the port was seen at rest",
+                     p, bd, first, p, pause_set_at[p]));
+    else
+      fail($sformatf("port %0d: burst %h offered in cycle %0d, before cycle %0d, %0d after the acknowledge that cleared PORT_PAUSE bit %0d",
+                     p, bd, first, pause_clear_at[p] + PAUSE_RESUME, PAUSE_RESUME, p));
+  endtask
+
+  // a port at rest holds no command granted before its pause
+  function automatic void pause_settle();
+    for (int p = 0; p < 4; p++)
+      if (pause_open[p])
+        pause_allow[p] = pause_late[p];
+  endfunction
+
+  // ------------------------------------------------------------------
   // reset tracking
 
   int core_fall = 1;
@@ -863,6 +940,7 @@
   logic [63:0] bd_wait = '0;
   int b_first = 0;
   int req_start = 0;
+  int req_rise = -1;
   bit req_q = 1'b0;
   bit ack_q = 1'b0;
   int acks = 0;
@@ -873,6 +951,7 @@
   int win_credits = 0;
   int win_cycles = 0;
   int win_port [4];
+  int win_port_credits [4];
   int win_held = 0;
   int win_max_flight = 0;
   int win_min_host = 1000;
@@ -898,6 +977,9 @@
     core_pin_q = core_rst_n;
 
     if (checks_on) begin
+      if (reg_ack && reg_req && reg_write && reg_addr[11:2] == A_PAUSE[11:2])
+        pause_write(reg_wdata[3:0]);
+
       // quiet ports while in core reset
       if (core_ports_blocked()) begin
         if (burst_valid)
@@ -924,6 +1006,7 @@
         if (burst_ready) begin
           if (win_on)
             win_bursts++;
+          pause_transfer(burst_data, b_first);
           on_burst(burst_data, b_first);
         end
       end
@@ -955,8 +1038,10 @@
       end
 
       // register port protocol
-      if (reg_req && (!req_q || ack_q))
+      if (reg_req && (!req_q || ack_q)) begin
         req_start = cyc - 1;
+        req_rise = cyc;
+      end
       if (reg_ack) begin
         acks++;
         if (first_ack < 0)
@@ -1154,8 +1239,10 @@
         credits_epoch[p]++;
         credits_since[p]++;
         last_activity = cyc;
-        if (win_on)
+        if (win_on) begin
           win_credits++;
+          win_port_credits[p]++;
+        end
         if (cyc >= credit_quiet_from && cyc <= credit_quiet_to)
           fail($sformatf("hdr%0d_credit returned while the FIFO read side is in core reset", p));
         if (fifo_depth > 0 && lcredit[p] > fifo_depth)
@@ -1217,8 +1304,14 @@
   logic [11:0] ra_addr = 12'h0;
   logic [31:0] ra_wdata = 32'h0;
   logic [31:0] ra_rdata = 32'h0;
+  int ra_at = 0;
+  int ra_edges = 0;
 
+  // A request waits for the edge before cycle ra_at. This block counts the
+  // edges itself, as the monitor counts cyc, so that neither depends on the
+  // order in which the two run.
   always @(posedge core_clk) begin
+    ra_edges = ra_edges + 1;
     if (reg_req && reg_ack) begin
       ra_rdata = reg_rdata;
       ra_done = ra_done + 1;
@@ -1227,7 +1320,7 @@
       reg_addr <= 12'h0;
       reg_wdata <= 32'h0;
     end
-    if (ra_issued == ra_done && ra_go > ra_done) begin
+    if (ra_issued == ra_done && ra_go > ra_done && ra_edges + 1 >= ra_at) begin
       reg_req <= 1'b1;
       reg_write <= ra_wr;
       reg_addr <= ra_addr;
@@ -1336,7 +1429,8 @@
   endtask
 
   function automatic bit port_settled(int p);
-    return !host_saturated[p] && hret_total[p] - host_used[p] > 0 && inflight_n[p] < 64 && cyc - last_activity >= 30;
+    return !pause_bits[p] && !host_saturated[p] && hret_total[p] - host_used[p] > 0 && inflight_n[p] < 64 &&
+           cyc - last_activity >= 30;
   endfunction
 
   function automatic bit eligible_word(logic [47:0] w);
@@ -1369,6 +1463,7 @@
       end
     end
     retire_all(1'b1);
+    pause_settle();
   endtask
 
   task automatic send_hdr(int p, logic [39:0] h, int gap = 0, int tag = 0);
@@ -1526,6 +1621,9 @@
     exp_stale = 0;
     dropped_exact = 1'b1;
     stage_valid = 1'b0;
+    pause_bits = 4'h0;
+    for (int p = 0; p < 4; p++)
+      pause_open[p] = 1'b0;
   endtask
 
   // core reset pin low for n core cycles, changed between edges
@@ -1887,8 +1985,10 @@
     win_max_flight = 0;
     win_min_host = 1000;
     win_fifo_low = 0;
-    for (int p = 0; p < 4; p++)
+    for (int p = 0; p < 4; p++) begin
       win_port[p] = port_bursts[p];
+      win_port_credits[p] = 0;
+    end
     @(posedge core_clk);
     win_on = 1'b1;
     win_first = cyc;
@@ -1911,7 +2011,7 @@
     real burst_rate;
     real rotation_event;
     real rotation_burst;
-    watchdog = 16000;
+    watchdog = test_base + 16000;
     for (int p = 0; p < 4; p++) begin
       setup_set(p, 8 * p, 8, 1, 4, 3, 25);
       for (int k = 0; k < 6; k++)
@@ -2188,7 +2288,7 @@
 
   task automatic t_stream_one();
     logic [47:0] w;
-    watchdog = 8000;
+    watchdog = test_base + 8000;
     stream_setup();
     setup_set(1, 16, 8, 1, 3, 0, 0);
     wait_mq_empty();
@@ -2211,7 +2311,7 @@
   endtask
 
   task automatic t_stream_two();
-    watchdog = 8000;
+    watchdog = test_base + 8000;
     stream_setup();
     setup_set(0, 0, 8, 5, 3, 0, 0);
     setup_set(3, 40, 8, 5, 3, 0, 0);
@@ -2227,7 +2327,7 @@
     int worst;
     int count;
     logic [47:0] w;
-    watchdog = 14000;
+    watchdog = test_base + 14000;
     for (int p = 0; p < 4; p++) begin
       for (int k = 0; k < 4; k++) begin
         int ctx;
@@ -2391,7 +2491,7 @@
     int lat_ctxs [$];
     logic [47:0] w;
     long_chains();
-    watchdog = 14000;
+    watchdog = test_base + 14000;
     for (int p = 0; p < 4; p++) begin
       for (int k = 0; k < 4; k++) begin
         int ctx;
@@ -2486,7 +2586,7 @@
     int hot [4][$];
     int fill0 [$];
     logic [47:0] w;
-    watchdog = 16000;
+    watchdog = test_base + 16000;
 
     // bank 3 contexts on every port, with work clear and no host credits
     for (int p = 0; p < 4; p++)
@@ -2988,7 +3088,7 @@
     int y;
     int z;
     logic [47:0] w;
-    watchdog = 20000;
+    watchdog = test_base + 20000;
     host_return(0, 255);
     host_return(2, 255);
     wait_mq_empty();
@@ -3191,7 +3291,7 @@
     int b;
     int tags [$];
     logic [47:0] w;
-    watchdog = 20000;
+    watchdog = test_base + 20000;
 
     // device credits run out
     x = ctx_of(2, 3);
@@ -3659,7 +3759,7 @@
   task automatic t_backpressure();
     int idle [4][$];
     logic [47:0] w;
-    watchdog = 16000;
+    watchdog = test_base + 16000;
     for (int p = 0; p < 4; p++)
       host_return(p, 255);
     setup_set(0, 0, 4, 2, 3, 2, 0);
@@ -3737,7 +3837,7 @@
     int cs [$];
     int ctx;
     int x;
-    watchdog = 16000;
+    watchdog = test_base + 16000;
 
     // status and read-only registers
     expect_reg(A_STATUS, 32'h1F01, {19'h0, 5'(fifo_depth), 8'h01}, "STATUS");
@@ -3854,7 +3954,7 @@
     // undefined addresses
     for (int i = 0; i < 10; i++) begin
       logic [11:0] a;
-      a = i == 0 ? 12'h014 : i == 1 ? 12'h018 : i == 2 ? 12'h01C : i == 3 ? 12'h068 : i == 4 ? 12'h06C :
+      a = i == 0 ? 12'h014 : i == 1 ? 12'h018 : i == 2 ? 12'h01C : i == 3 ? 12'h074 : i == 4 ? 12'h06C :
           i == 5 ? 12'h070 : i == 6 ? 12'h080 : i == 7 ? 12'h100 : i == 8 ? 12'h7F0 : 12'hFFC;
       reg_wr(a, 32'hFFFF_FFFF);
       expect_reg(a, 32'hFFFF_FFFF, 32'h0, $sformatf("undefined address %h", a));
@@ -3862,6 +3962,15 @@
     expect_reg(A_INDEX, 32'h7FF, 32'h5A5, "CTX_INDEX after undefined writes");
     expect_reg(A_LO, 32'hFFFF_FFFF, 32'hDEAD_BEEF, "CTX_DATA_LO after undefined writes");
 
+    // PORT_PAUSE keeps bits 3 to 0
+    expect_reg(A_PAUSE, 32'hFFFF_FFFF, 32'h0, "PORT_PAUSE after the directed case");
+    reg_wr(A_PAUSE, 32'hFFFF_FFFF);
+    expect_reg(A_PAUSE, 32'hFFFF_FFFF, 32'hF, "PORT_PAUSE written with ones");
+    reg_wr(A_PAUSE | 12'h2, 32'h5A5A_5A5A);
+    expect_reg(A_PAUSE | 12'h1, 32'hFFFF_FFFF, 32'hA, "PORT_PAUSE written at byte 2");
+    reg_wr(A_PAUSE, 32'hFFFF_FFF0);
+    expect_reg(A_PAUSE, 32'hFFFF_FFFF, 32'h0, "PORT_PAUSE written with bits 3 to 0 clear");
+
     // context words through the window
     for (int i = 0; i < 24; i++) begin
       int st;
@@ -3998,7 +4107,7 @@
     logic [31:0] d;
     logic [47:0] w;
     int ctxs [$];
-    watchdog = 16000;
+    watchdog = test_base + 16000;
 
     for (int p = 0; p < 4; p++) begin
       setup_set(p, 8 * p, 4, 1, 3, 3, 25);
@@ -4121,7 +4230,7 @@
     int parked [4];
     logic [47:0] w;
     int t;
-    watchdog = 16000;
+    watchdog = test_base + 16000;
     for (int p = 0; p < 4; p++) begin
       setup_set(p, 8 * p, 2, 2, 2, 0, 0);
       for (int k = 0; k < 4; k++)
@@ -4192,6 +4301,558 @@
     check_rest("after the link resets", 1'b1);
   endtask
 
+  // ---------------------------------------------------------------- port pause
+
+  // A write to PORT_PAUSE, with random data in bits 31 to 4
+  task automatic pause_wr(logic [3:0] bits);
+    reg_wr(A_PAUSE, {28'(rnd()), bits});
+  endtask
+
+  task automatic pause_check(string what);
+    expect_reg(A_PAUSE, 32'hFFFF_FFFF, {28'h0, pause_bits}, what);
+  endtask
+
+  task automatic expect_resume_at(int p, string what);
+    int t;
+    t = cyc;
+    while (pause_open[p] && cyc - t < 200)
+      @(posedge core_clk);
+    if (pause_open[p])
+      fail($sformatf("%s: no command of port %0d within 200 cycles of the clear in cycle %0d", what, p,
+                     pause_clear_at[p]));
+    else if (pause_resume[p] != pause_clear_at[p] + PAUSE_RESUME)
+      fail($sformatf("%s: the first command of port %0d after the clear acknowledged in cycle %0d was offered in cycle %0d, not %0d",
+                     what, p, pause_clear_at[p], pause_resume[p], pause_clear_at[p] + PAUSE_RESUME));
+  endtask
+
+  // One port paused in mid-traffic while the others stream, then all four
+  // paused, then random writes under random back-pressure.
+  task automatic t_pause_traffic();
+    real rate;
+    real intake;
+    watchdog = cyc + 24000;
+    stream_setup();
+    for (int p = 0; p < 4; p++) begin
+      setup_set(p, 8 * p, 6, 2, 3, 0, 0);
+      for (int k = 0; k < 3; k++)
+        setup_idle(p, 8 * p + k, 16 | (((3 * p + k) ^ k) & 7));
+    end
+    wait_mq_empty();
+    gen_mode = 2;
+    gen_nump = 31;
+    for (int p = 0; p < 4; p++)
+      gen_on[p] = 1'b1;
+    wait_cycles(150);
+
+    // port 1 paused, the others keep one grant per cycle
+    pause_wr(4'b0010);
+    pause_check("PORT_PAUSE with port 1 paused");
+    wait_cycles(4);
+    start_window();
+    wait_cycles(400);
+    stop_window();
+    rate = 100.0 * real'(win_bursts) / real'(win_cycles);
+    $display("port 1 paused: %0d bursts in %0d cycles (ports %0d %0d %0d %0d), headers taken %0d %0d %0d %0d",
+             win_bursts, win_cycles, win_port[0], win_port[1], win_port[2], win_port[3], win_port_credits[0],
+             win_port_credits[1], win_port_credits[2], win_port_credits[3]);
+    if (rate < 99.0)
+      fail($sformatf("port 1 paused: burst rate of the other ports %0.2f%% is below 99%%", rate));
+    if (win_port[1] != 0)
+      fail($sformatf("port 1 paused: %0d bursts of port 1 in the window", win_port[1]));
+    if (win_port_credits[1] * 100 < win_cycles * 20)
+      fail($sformatf("port 1 paused: only %0d of its headers taken in %0d cycles", win_port_credits[1], win_cycles));
+
+    // port 1 cleared, and served again
+    pause_wr(4'b0000);
+    wait_cycles(150);
+    start_window();
+    wait_cycles(400);
+    stop_window();
+    $display("port 1 cleared: %0d bursts in %0d cycles (ports %0d %0d %0d %0d)", win_bursts, win_cycles,
+             win_port[0], win_port[1], win_port[2], win_port[3]);
+    if (win_port[1] * 100 < win_bursts * 15)
+      fail($sformatf("port 1 cleared: port 1 got only %0d of %0d bursts", win_port[1], win_bursts));
+
+    // every port paused: intake keeps its rate and nothing is granted
+    pause_wr(4'b1111);
+    wait_cycles(20);
+    start_window();
+    wait_cycles(600);
+    stop_window();
+    intake = 100.0 * real'(win_credits) / real'(win_cycles);
+    $display("all ports paused: %0d bursts, %0d headers taken in %0d cycles (%0.2f%%; ports %0d %0d %0d %0d)",
+             win_bursts, win_credits, win_cycles, intake, win_port_credits[0], win_port_credits[1],
+             win_port_credits[2], win_port_credits[3]);
+    if (win_bursts != 0)
+      fail($sformatf("all ports paused: %0d bursts in the window", win_bursts));
+    if (intake < 99.0)
+      fail($sformatf("all ports paused: intake rate %0.2f%% is below 99%%", intake));
+    for (int p = 0; p < 4; p++)
+      if (win_port_credits[p] * 100 < win_credits * 20)
+        fail($sformatf("all ports paused: port %0d had only %0d of %0d headers taken", p, win_port_credits[p],
+                       win_credits));
+
+    // counts at rest while paused, then every port served again
+    gen_stop();
+    check_rest("all ports paused", 1'b1);
+    pause_check("PORT_PAUSE with every port paused");
+    pause_wr(4'b0000);
+    check_rest("all ports cleared", 1'b1);
+    check_some("all ports cleared", 16);
+
+    // random writes, some of them repeating bits, under random back-pressure
+    ready_mode = 2;
+    ready_pct = 75;
+    for (int p = 0; p < 4; p++)
+      gen_on[p] = 1'b1;
+    for (int i = 0; i < 24; i++) begin
+      logic [3:0] bits;
+      wait_cycles(10 + rndr(90));
+      bits = rndr(3) == 0 ? pause_bits : 4'(rnd());
+      pause_wr(bits);
+      if (i % 4 == 0)
+        pause_check("PORT_PAUSE under traffic");
+    end
+    pause_wr(4'b0000);
+    ready_mode = 1;
+    wait_cycles(100);
+    gen_stop();
+    check_rest("random pauses", 1'b1);
+    check_known("random pauses");
+    $display("port pause: %0d pauses, at most %0d commands of a port transferred after its pause", pause_episodes,
+             pause_late_max);
+  endtask
+
+  // Twelve bulk endpoints of port 2 take two one-packet bursts each. Appended
+  // in order while the port is paused, endpoints i and i + 6 share a chain,
+  // and the six chains take turns, so the 24 grants form four rounds that
+  // follow the append order from the chain where the list stood. A pause in
+  // mid-stream must not move that order.
+  task automatic t_pause_order();
+    int members [12];
+    int expected [24];
+    int start;
+    int late [8];
+    real rate;
+    logic [47:0] w;
+    watchdog = cyc + 30000;
+    stream_setup();
+    wait_mq_empty();
+    for (int i = 0; i < 12; i++) begin
+      members[i] = ctx_of(16 + i, 2 + i);
+      ctx_write(members[i], mkw(S_READY, 2, 0, 0, 0, 16'h7A00 + 16'(i), 1, 0));
+    end
+
+    pause_wr(4'b0100);
+    order_ctx.delete();
+    order_cyc.delete();
+    order_on = 1'b1;
+    for (int i = 0; i < 12; i++)
+      send_hdr(2, mkh(0, members[i], 0, 2, 0));
+    wait_quiet(30);
+    if (order_ctx.size() != 0)
+      fail($sformatf("resume order: %0d bursts while port 2 is paused", order_ctx.size()));
+    for (int i = 0; i < 12; i++)
+      expect_listed(members[i], 1'b1, "appended while paused");
+    expect_reg(A_ACTIVE + 12'h8, 32'hFFF, 32'd12, "ACTIVE2 while paused");
+
+    // cleared at rest: the first command comes PAUSE_RESUME cycles after the acknowledge
+    pause_wr(4'b0000);
+    expect_resume_at(2, "resume order, first clear");
+    while (order_ctx.size() < 7)
+      @(posedge core_clk);
+    pause_wr(4'b0100);
+    wait_quiet(30);
+    $display("resume order: %0d grants before the pause took effect, %0d of them after its acknowledge",
+             order_ctx.size(), pause_late[2]);
+    for (int i = 0; i < 12; i++)
+      if (burst_cnt[members[i]] < 2)
+        expect_listed(members[i], 1'b1, "left in the list by the pause");
+    pause_wr(4'b0000);
+    expect_resume_at(2, "resume order, second clear");
+    wait_quiet(30);
+    order_on = 1'b0;
+
+    // the whole sequence, from the first grant's place
+    start = -1;
+    for (int i = 0; i < 6; i++)
+      if (order_ctx.size() > 0 && order_ctx[0] == members[i])
+        start = i;
+    if (start < 0 || order_ctx.size() != 24) begin
+      fail($sformatf("resume order: %0d grants, the first to context %0d", order_ctx.size(),
+                     order_ctx.size() > 0 ? order_ctx[0] : -1));
+    end else begin
+      for (int k = 0; k < 24; k++)
+        expected[k] = members[(start + k) % 6 + 6 * ((k / 6) % 2)];
+      foreach (order_ctx[k])
+        if (order_ctx[k] != expected[k])
+          fail($sformatf("resume order: grant %0d in cycle %0d went to context %0d, expected %0d", k, order_cyc[k],
+                         order_ctx[k], expected[k]));
+    end
+    for (int i = 0; i < 12; i++)
+      if (burst_cnt[members[i]] != 2)
+        fail($sformatf("resume order: context %0d got %0d bursts, expected 2", members[i], burst_cnt[members[i]]));
+    check_rest("resume order", 1'b1);
+    foreach (members[i])
+      check_ctx(members[i], CMP_MASK, "resume order", w);
+
+    // two ports streaming: a paused port leaves every grant to the other,
+    // and takes its turns again after the clear
+    setup_set(0, 0, 8, 3, 3, 0, 0);
+    setup_set(3, 40, 8, 3, 3, 0, 0);
+    wait_mq_empty();
+    gen_mode = 2;
+    gen_nump = 31;
+    gen_on[0] = 1'b1;
+    gen_on[3] = 1'b1;
+    wait_cycles(150);
+    pause_wr(4'b1000);
+    wait_cycles(4);
+    start_window();
+    wait_cycles(200);
+    stop_window();
+    rate = 100.0 * real'(win_bursts) / real'(win_cycles);
+    if (rate < 99.0 || win_port[3] != 0)
+      fail($sformatf("port 3 paused: %0d bursts of port 0 and %0d of port 3 in %0d cycles", win_port[0], win_port[3],
+                     win_cycles));
+    pause_wr(4'b0000);
+    wait_cycles(4);
+    start_window();
+    wait_cycles(300);
+    stop_window();
+    rate = 100.0 * real'(win_bursts) / real'(win_cycles);
+    $display("port 3 cleared: %0d bursts in %0d cycles (port 0 %0d, port 3 %0d)", win_bursts, win_cycles,
+             win_port[0], win_port[3]);
+    if (rate < 99.0)
+      fail($sformatf("port 3 cleared: burst rate %0.2f%% is below 99%%", rate));
+    for (int k = 0; k < 2; k++)
+      if (win_port[3 * k] * 100 < win_bursts * 40 || win_port[3 * k] * 100 > win_bursts * 60)
+        fail($sformatf("port 3 cleared: port %0d got %0d of %0d bursts, outside 40%% to 60%%", 3 * k, win_port[3 * k],
+                       win_bursts));
+    gen_stop();
+    check_rest("two ports and a pause", 1'b1);
+
+    // Pauses of a streaming port with burst_ready low from d cycles before
+    // the write until after its acknowledge, and clears with burst_ready low
+    // in every other round.
+    setup_set(1, 50, 6, 6, 3, 0, 0);
+    wait_mq_empty();
+    gen_on[1] = 1'b1;
+    wait_cycles(100);
+    for (int d = 0; d < 8; d++) begin
+      ready_mode = 0;
+      wait_cycles(d);
+      pause_wr(4'b0010);
+      if (d % 2 == 1)
+        pause_wr(4'b0010);
+      wait_cycles(d < 4 ? d % 3 : 20);
+      ready_mode = 1;
+      wait_cycles(30);
+      late[d] = pause_late[1];
+      if (d % 2 == 0)
+        ready_mode = 0;
+      pause_wr(4'b0000);
+      if (d % 4 == 1)
+        pause_wr(4'b0000);
+      wait_cycles(3 + d);
+      ready_mode = 1;
+      wait_cycles(60);
+    end
+    $display("burst_ready low: %0d %0d %0d %0d %0d %0d %0d %0d commands of port 1 after each pause", late[0], late[1],
+             late[2], late[3], late[4], late[5], late[6], late[7]);
+    if (pause_late_max != PAUSE_LATE)
+      fail($sformatf("bench: the most commands of a port let through after a pause were %0d, not the bound of %0d",
+                     pause_late_max, PAUSE_LATE));
+    gen_stop();
+    check_rest("pauses with burst_ready low", 1'b1);
+    check_some("pauses with burst_ready low", 12);
+  endtask
+
+  // The case of review finding P2. Ports 0 to 2 are paused with four parked
+  // endpoints in every chain, the heads parked last, while ERDYs on port 3
+  // are timed. Then port 0 streams beside a paused port 1 whose endpoints are
+  // parked one by one during the window.
+  task automatic t_pause_drops();
+    int lat_ctxs [$];
+    int parked [3][32];
+    int beside [32];
+    int worst;
+    int count;
+    real rate;
+    logic [47:0] w;
+    watchdog = cyc + 30000;
+    for (int p = 0; p < 4; p++)
+      host_return(p, 255);
+    te_on = 1'b1;
+    te_lat_min = 10;
+    te_lat_max = 20;
+    te_fixed_status = 1'b1;
+    te_status = 0;
+    for (int k = 0; k < 4; k++) begin
+      int ctx;
+      ctx = ctx_of(10 + k, k == 0 ? 1 : 2 + 3 * k);
+      ctx_write(ctx, mkw(S_PARK, 3, k == 0, k, 0, rndr(65536), 1, rndr(32)));
+      lat_ctxs.push_back(ctx);
+    end
+    for (int p = 0; p < 3; p++)
+      for (int i = 0; i < 32; i++) begin
+        parked[p][i] = ctx_of(16 + 8 * p + i % 8, 16 + i / 8);
+        ctx_write(parked[p][i], mkw(S_READY, p, i < 8, 0, 0, 16'h7C00 + 16'(32 * p + i), 1, 0));
+      end
+    wait_mq_empty();
+
+    // Appended in order while paused, so endpoints 0, 1 and 8 to 13 of each
+    // port head the chains. The heads are parked last.
+    pause_wr(4'b0111);
+    for (int i = 0; i < 32; i++)
+      for (int p = 0; p < 3; p++)
+        send_hdr(p, mkh(0, parked[p][i], 0, 4, 0));
+    wait_quiet(20);
+    for (int head = 0; head < 2; head++)
+      for (int i = 0; i < 32; i++)
+        if ((i < 2 || (i >= 8 && i < 14)) == (head == 1))
+          for (int p = 0; p < 3; p++)
+            send_hdr(p, mkh(1, parked[p][i], 0, 0, 0));
+
+    // The first ERDY follows as soon as the FIFOs of ports 0 to 2 are empty,
+    // while any drops of their heads would still take turns.
+    wait_link_drained();
+    while (lcredit[0] != fifo_depth || lcredit[1] != fifo_depth || lcredit[2] != fifo_depth)
+      @(posedge core_clk);
+
+    // uncontended ERDYs on the free port
+    worst = -1;
+    count = 0;
+    for (int round = 0; round < 2; round++)
+      foreach (lat_ctxs[i]) begin
+        int ctx;
+        int t;
+        ctx = lat_ctxs[i];
+        lat_ctx = ctx;
+        lat_wcyc = -1;
+        lat_result = -1;
+        send_hdr(3, mkh(2, ctx, 0, 1 + rndr(int'(cand_w[ctx][0][9:6]) + 1), rndr(65536)), 0, 1);
+        t = cyc;
+        while (lat_result < 0 && cyc - t < 80)
+          @(posedge core_clk);
+        if (lat_result < 0) begin
+          fail($sformatf("no burst for context %0d within 80 cycles of its ERDY, with ports 0 to 2 paused", ctx));
+        end else begin
+          count++;
+          if (lat_result > worst)
+            worst = lat_result;
+        end
+        lat_ctx = -1;
+        wait_quiet(20);
+        send_hdr(3, mkh(1, ctx, 0, 0, 0));
+        wait_quiet(20);
+      end
+    $display("ERDY latency with ports 0 to 2 paused over %0d ERDYs: worst %0d cycles", count, worst);
+    $display("FIGURE erdy_latency_cycles %0d", worst);
+    if (worst > 10)
+      fail($sformatf("ERDY latency %0d cycles with ports 0 to 2 paused is above 10", worst));
+    for (int p = 0; p < 3; p++)
+      for (int i = 0; i < 32; i++)
+        expect_listed(parked[p][i], 1'b1, "parked on a paused port");
+
+    // every chain is dropped after the clear
+    pause_wr(4'b0000);
+    wait_quiet(40);
+    for (int p = 0; p < 3; p++)
+      for (int i = 0; i < 32; i++)
+        expect_listed(parked[p][i], 1'b0, "parked on a port after its clear");
+    check_rest("paused ports with parked heads", 1'b1);
+
+    // port 0 streams while the heads of paused port 1 are parked
+    for (int i = 0; i < 32; i++) begin
+      beside[i] = ctx_of(48 + i % 16, 20 + i / 16);
+      ctx_write(beside[i], mkw(S_READY, 1, i < 8, 0, 0, 16'h7D00 + 16'(i), 1, 0));
+    end
+    setup_set(0, 40, 8, 1, 3, 0, 0);
+    te_lat_min = 6;
+    te_lat_max = 16;
+    auto_host = 1'b1;
+    auto_host_floor = 200;
+    wait_mq_empty();
+    pause_wr(4'b0010);
+    for (int i = 0; i < 32; i++)
+      send_hdr(1, mkh(0, beside[i], 0, 4, 0));
+    wait_quiet(20);
+    gen_mode = 2;
+    gen_nump = 31;
+    gen_on[0] = 1'b1;
+    wait_cycles(150);
+    b2b_same_port = 0;
+    b2b_diff_ctx = 0;
+    start_window();
+    for (int i = 0; i < 400; i++) begin
+      if (i % 12 == 0 && i / 12 < 32)
+        send_hdr(1, mkh(1, beside[i / 12], 0, 0, 0));
+      @(posedge core_clk);
+    end
+    stop_window();
+    rate = 100.0 * real'(win_bursts) / real'(win_cycles);
+    $display("port 0 beside paused port 1: %0d bursts in %0d cycles, %0d back to back from another context",
+             win_bursts, win_cycles, b2b_diff_ctx);
+    if (rate < 99.0)
+      fail($sformatf("port 0 beside paused port 1 with parked heads: burst rate %0.2f%% is below 99%%", rate));
+    if (b2b_diff_ctx < win_cycles * 9 / 10)
+      fail($sformatf("port 0 beside paused port 1 with parked heads: only %0d grants in consecutive cycles",
+                     b2b_diff_ctx));
+    if (win_port[1] != 0)
+      fail($sformatf("port 0 beside paused port 1: %0d bursts of port 1", win_port[1]));
+    gen_stop();
+    wait_quiet(20);
+    for (int i = 0; i < 32; i++)
+      expect_listed(beside[i], 1'b1, "parked beside a streaming port");
+    pause_wr(4'b0000);
+    wait_quiet(40);
+    for (int i = 0; i < 32; i++)
+      expect_listed(beside[i], 1'b0, "parked beside a streaming port, after the clear");
+    check_rest("parked heads beside a streaming port", 1'b1);
+    foreach (beside[i])
+      check_ctx(beside[i], CMP_MASK, "parked heads beside a streaming port", w);
+  endtask
+
+  // A core reset with bits set, in mid-traffic, and a write to PORT_PAUSE
+  // requested in the first cycle after a core reset ends.
+  task automatic t_pause_reset();
+    int ctxs [$];
+    int after;
+    int first_cycle;
+    int count [4];
+    watchdog = cyc + 24000;
+    for (int p = 0; p < 4; p++) begin
+      setup_set(p, 8 * p, 4, 1, 3, 3, 25);
+      setup_idle(p, 8 * p + 6, 20);
+      host_return(p, 255);
+    end
+    te_on = 1'b1;
+    te_lat_min = 30;
+    te_lat_max = 80;
+    te_fixed_status = 1'b1;
+    te_status = 0;
+    auto_host = 1'b1;
+    auto_host_floor = 150;
+    ready_mode = 2;
+    ready_pct = 80;
+    wait_mq_empty();
+    gen_mode = 1;
+    for (int p = 0; p < 4; p++)
+      gen_on[p] = 1'b1;
+    wait_cycles(300);
+    pause_wr(4'b1011);
+    pause_check("PORT_PAUSE before the core reset");
+    wait_cycles(100);
+
+    // reset with bits set and a doorbell waiting, which times the end of the reset
+    fork
+      pulse_core_reset(6);
+      begin
+        wait_cycles(5);
+        dq.delete();
+        dq.push_back(32'h0);
+      end
+    join
+    while (first_db < 0 && cyc - core_rise < 400)
+      @(posedge core_clk);
+    first_cycle = first_db - core_rise;
+    $display("core reset: first cycle after the reset is %0d cycles after the release", first_cycle);
+    pause_check("PORT_PAUSE after a core reset with bits set");
+    gen_stop();
+    ready_mode = 1;
+    te_on = 1'b0;
+    auto_host = 1'b0;
+    wait_quiet(40);
+    reg_wr(A_DROPPED, 32'h0);
+    exp_dropped = 0;
+    dropped_exact = 1'b1;
+
+    // the ports that were paused are served
+    for (int p = 0; p < 4; p++) begin
+      gen_n[p] = 0;
+      gen_idle_n[p] = 0;
+      setup_set(p, 8 * p + 1, 3, 2, 3, 3, 0);
+      setup_idle(p, 8 * p + 7, 21);
+      host_return(p, 200);
+      count[p] = port_bursts[p];
+    end
+    te_on = 1'b1;
+    te_lat_min = 10;
+    te_lat_max = 30;
+    wait_mq_empty();
+    for (int p = 0; p < 4; p++)
+      gen_on[p] = 1'b1;
+    wait_cycles(300);
+    gen_stop();
+    check_rest("after a core reset with bits set", 1'b1);
+    for (int p = 0; p < 4; p++)
+      if (port_bursts[p] == count[p])
+        fail($sformatf("after a core reset with bits set: no burst on port %0d", p));
+
+    // a write requested in the first cycle after the next reset ends
+    fork
+      pulse_core_reset(6);
+      begin
+        wait_cycles(5);
+        dq.push_back(32'h0);
+      end
+    join
+    @(posedge core_clk);
+    #1;
+    ra_at = core_rise + first_cycle;
+    pause_wr(4'b0010);
+    ra_at = 0;
+    if (req_rise != first_db)
+      fail($sformatf("bench: the PORT_PAUSE write was requested in cycle %0d, the first cycle after the reset is %0d",
+                     req_rise, first_db));
+    pause_check("PORT_PAUSE written in the first cycle after the reset");
+    for (int p = 0; p < 2; p++) begin
+      gen_n[p] = 0;
+      gen_idle_n[p] = 0;
+      host_return(p, 100);
+    end
+    for (int p = 0; p < 2; p++)
+      for (int k = 0; k < 4; k++) begin
+        int ctx;
+        ctx = ctx_of(40 + 4 * p + k, 3 + k);
+        ctx_write(ctx, mkw(S_READY, p, 0, 0, 0, 16'h7E00 + 16'(4 * p + k), 1, 0));
+        ctxs.push_back(ctx);
+      end
+    wait_mq_empty();
+    after = bursts_total;
+    foreach (ctxs[i])
+      send_hdr(i / 4, mkh(0, ctxs[i], 0, 3, 0));
+    wait_quiet(30);
+    foreach (ctxs[i])
+      if (burst_cnt[ctxs[i]] != (i < 4 ? 3 : 0))
+        fail($sformatf("port %0d paused in the first cycle after the reset: context %0d got %0d bursts", i / 4,
+                       ctxs[i], burst_cnt[ctxs[i]]));
+    pause_wr(4'b0000);
+    check_rest("port 1 cleared after the reset", 1'b1);
+    foreach (ctxs[i])
+      if (burst_cnt[ctxs[i]] != 3)
+        fail($sformatf("port 1 cleared after the reset: context %0d got %0d bursts", ctxs[i], burst_cnt[ctxs[i]]));
+
+    // a write pending when the reset ends
+    fork
+      pulse_core_reset(6);
+      begin
+        wait_cycles(5);
+        pause_wr(4'b1000);
+      end
+    join
+    if (first_ack - core_rise <= first_cycle || first_ack - core_rise > 300)
+      fail($sformatf("PORT_PAUSE write pending over the reset acknowledged %0d cycles after the release, the first cycle after the reset is %0d",
+                     first_ack - core_rise, first_cycle));
+    pause_check("PORT_PAUSE written over the reset");
+    if (pause_bits != 4'b1000)
+      fail("bench: the PORT_PAUSE write pending over the reset was not seen");
+    pause_wr(4'b0000);
+    pause_check("PORT_PAUSE cleared after the reset");
+    check_rest("writes after core resets", 1'b1);
+  endtask
+
   // ---------------------------------------------------------------- directed case files
 
   logic [127:0] case_mem [0:4095];
@@ -4331,6 +4992,48 @@
     endcase
   endtask
 
+  // counts that a test reads from zero
+  task automatic fresh_counts();
+    for (int c = 0; c < NCTX; c++) begin
+      burst_cnt[c] = 0;
+      burst_len[c] = 0;
+      last_burst_cyc[c] = 0;
+    end
+    for (int p = 0; p < 4; p++) begin
+      port_bursts[p] = 0;
+      min_lcredit[p] = 1000;
+    end
+    bursts_total = 0;
+    order_on = 1'b0;
+    order_ctx.delete();
+    order_cyc.delete();
+    order_len.delete();
+    lat_ctx = -1;
+  endtask
+
+  task automatic run_test(string name);
+    case (name)
+      "workload": t_workload();
+      "rotation": t_rotation();
+      "stream_one": t_stream_one();
+      "stream_two": t_stream_two();
+      "latency": t_latency();
+      "park_revive": t_park_revive();
+      "same_endpoint": t_hotbank();
+      "collisions": t_collide();
+      "credits": t_credit();
+      "backpressure": t_backpressure();
+      "registers": t_regs();
+      "reset_core": t_corereset();
+      "reset_link": t_linkreset();
+      "pause_traffic": t_pause_traffic();
+      "pause_order": t_pause_order();
+      "pause_drops": t_pause_drops();
+      "pause_reset": t_pause_reset();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   task automatic reset_bench_state();
     te_on = 1'b0;
     te_fixed_status = 1'b1;
@@ -4417,22 +5120,30 @@
       x_expect_reg(A_STATUS, 32'h1, 32'h1, "STATUS after the directed case");
       reset_bench_state();
     end
-    case (test_name)
-      "workload": t_workload();
-      "rotation": t_rotation();
-      "stream_one": t_stream_one();
-      "stream_two": t_stream_two();
-      "latency": t_latency();
-      "park_revive": t_park_revive();
-      "same_endpoint": t_hotbank();
-      "collisions": t_collide();
-      "credits": t_credit();
-      "backpressure": t_backpressure();
-      "registers": t_regs();
-      "reset_core": t_corereset();
-      "reset_link": t_linkreset();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+
+    // Tests named in a list run in turn, each after a core reset
+    begin
+      string names [$];
+      int from;
+      from = 0;
+      for (int i = 0; i <= test_name.len(); i++)
+        if (i == test_name.len() || test_name[i] == ",") begin
+          names.push_back(test_name.substr(from, i - 1));
+          from = i + 1;
+        end
+      foreach (names[i]) begin
+        if (i > 0) begin
+          x_wait_quiet(40);
+          pulse_core_reset(4);
+          x_expect_reg(A_STATUS, 32'h1, 32'h1, $sformatf("STATUS before %s", names[i]));
+          reset_bench_state();
+          fresh_counts();
+          test_base = cyc;
+        end
+        test_name = names[i];
+        run_test(names[i]);
+      end
+    end
 
     $display("FIGURE cycles %0d", cyc);
     finishing = 1'b1;
