// Self-checking top-level testbench of xhci_sched
`timescale 1ns/1ps

module xhci_sched_tb;

  localparam int NCTX = 2048;
  localparam int NPEND = 40;
  localparam int NCAND = 64;
  localparam int NSCRATCH = 256;
  localparam int NEV = 16384;
  localparam int NTE = 512;
  localparam int NLQ = 1024;
  localparam int NLOG = 65536;
  localparam int NEVER = 32'h3fff_ffff;

  localparam int EV_ACK = 0;
  localparam int EV_NRDY = 1;
  localparam int EV_ERDY = 2;
  localparam int EV_DB = 3;
  localparam int EV_RE = 4;

  localparam int SRC_DB = 4;
  localparam int SRC_CPL = 5;

  localparam int HDR_MARGIN = 10;
  localparam int DB_MARGIN = 100;
  localparam int RE_WINDOW = 120;
  localparam int HOST_LATENCY = 10;

  localparam logic [11:0] A_STATUS = 12'h000;
  localparam logic [11:0] A_INDEX = 12'h004;
  localparam logic [11:0] A_LO = 12'h008;
  localparam logic [11:0] A_HI = 12'h00C;
  localparam logic [11:0] A_CMD = 12'h010;
  localparam logic [11:0] A_PARKED = 12'h020;
  localparam logic [11:0] A_ACTIVE = 12'h030;
  localparam logic [11:0] A_HOST = 12'h040;
  localparam logic [11:0] A_FLIGHT = 12'h050;
  localparam logic [11:0] A_DROPPED = 12'h060;
  localparam logic [11:0] A_STALE = 12'h064;

  // state field codes
  localparam int S_DIS = 0;
  localparam int S_IDLE = 1;
  localparam int S_READY = 2;
  localparam int S_PARK = 3;

  // everything but next and listed
  localparam logic [47:0] CMP_MASK = 48'hFFFF_FFFF_FFFF & ~(48'h7FF << 31) & ~48'h4;

  // ------------------------------------------------------------------
  // ports

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic link_rst_n = 1'b0;

  logic [3:0] hdr_valid = 4'b0;
  logic [39:0] hdr_data [4];
  wire [3:0] hdr_credit;

  wire burst_valid;
  wire [63:0] burst_data;
  logic burst_ready = 1'b0;

  logic cpl_valid = 1'b0;
  logic [31:0] cpl_data = 32'h0;
  wire cpl_ready;

  logic db_valid = 1'b0;
  logic [31:0] db_data = 32'h0;
  wire db_ready;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = 12'h0;
  logic [31:0] reg_wdata = 32'h0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  wire [15:0] scan_out;

  xhci_sched dut (
    .core_clk(core_clk),
    .link_clk(link_clk),
    .core_rst_n(core_rst_n),
    .link_rst_n(link_rst_n),
    .hdr0_valid(hdr_valid[0]),
    .hdr0_data(hdr_data[0]),
    .hdr0_credit(hdr_credit[0]),
    .hdr1_valid(hdr_valid[1]),
    .hdr1_data(hdr_data[1]),
    .hdr1_credit(hdr_credit[1]),
    .hdr2_valid(hdr_valid[2]),
    .hdr2_data(hdr_data[2]),
    .hdr2_credit(hdr_credit[2]),
    .hdr3_valid(hdr_valid[3]),
    .hdr3_data(hdr_data[3]),
    .hdr3_credit(hdr_credit[3]),
    .burst_valid(burst_valid),
    .burst_data(burst_data),
    .burst_ready(burst_ready),
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data),
    .cpl_ready(cpl_ready),
    .db_valid(db_valid),
    .db_data(db_data),
    .db_ready(db_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  // ------------------------------------------------------------------
  // clocks

  real core_half = 3.9;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_half = period / 2.0;
    #0.05;
    forever #(core_half) core_clk = ~core_clk;
  end

  // The link clock starts 0.1 ns off the 0.2 ns grid of the core edges, so
  // the two clocks never share an edge at 7.8 ns.
  initial begin
    #2.25;
    forever #4.0 link_clk = ~link_clk;
  end

  // ------------------------------------------------------------------
  // run state

  int cyc = 0;
  int lcyc = 0;
  int errors = 0;
  int watchdog = 60000;
  bit checks_on = 1'b0;
  int fifo_depth = 0;
  string test_name = "workload";
  string case_file = "";
  bit finishing = 1'b0;
  bit trace = 1'b0;

  int unsigned rng_state = 32'h2545_F491;

  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rndr(int n);
    return int'(rnd() % n);
  endfunction

  task automatic fail(string msg);
    errors++;
    $display("BENCH FAIL [%s] t=%0t cycle %0d: %s", test_name, $time, cyc, msg);
    if (errors >= 10 && !finishing) begin
      finishing = 1'b1;
      $display("BENCH FAIL [%s] stopping after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  // ------------------------------------------------------------------
  // context word

  function automatic logic [47:0] mkw(int state, int port, int cls, int mb, int credits, int stream,
                                      int work, int seq);
    logic [47:0] w;
    w = '0;
    w[1:0] = 2'(state);
    w[4:3] = 2'(port);
    w[5] = 1'(cls);
    w[9:6] = 4'(mb);
    w[14:10] = 5'(credits);
    w[30:15] = 16'(stream);
    w[42] = 1'(work);
    w[47:43] = 5'(seq);
    return w;
  endfunction

  function automatic int ctx_of(int slot, int dci);
    return slot * 32 + dci;
  endfunction

  function automatic int bank_of(int ctx);
    return (ctx ^ (ctx >> 5)) & 7;
  endfunction

  function automatic string wstr(logic [47:0] w);
    return $sformatf("{st%0d l%0d p%0d c%0d mb%0d cr%0d str%h nx%0d w%0d sq%0d}", w[1:0], w[2], w[4:3], w[5],
                     w[9:6], w[14:10], w[30:15], w[41:31], w[42], w[47:43]);
  endfunction

  function automatic logic [39:0] mkh(int typ, int ctx, int seq, int nump, int stream);
    logic [39:0] h;
    h = '0;
    h[1:0] = 2'(typ);
    h[7:2] = 6'(ctx >> 5);
    h[12:8] = 5'(ctx);
    h[17:13] = 5'(seq);
    h[22:18] = 5'(nump);
    h[38:23] = 16'(stream);
    return h;
  endfunction

  // ------------------------------------------------------------------
  // expected context state
  //
  // Each context keeps the events sent to it whose moment of effect is not
  // yet certain, and a set of candidate words, each with the mask of pending
  // events it has already taken. A burst keeps the candidates that can
  // explain it new_word taking any further events in their source order.

  int ev_kind [NEV];
  int ev_ctx [NEV];
  int ev_src [NEV];
  int ev_nump [NEV];
  int ev_seq [NEV];
  int ev_stream [NEV];
  int ev_t [NEV];
  int ev_cert [NEV];
  bit ev_opt [NEV];
  int ev_b [NEV];
  int ev_c [NEV];
  int ev_glo [NEV];
  int ev_count = 0;

  int pn [NCTX];
  int pl [NCTX][NPEND];
  int cand_n [NCTX];
  logic [47:0] cand_w [NCTX][NCAND];
  logic [63:0] cand_m [NCTX][NCAND];
  bit in_pend_list [NCTX];
  int pend_list [$];
  bit known [NCTX];
  int known_list [$];

  int exp_dropped = 0;
  bit dropped_exact = 1'b1;
  int exp_stale = 0;

  int db_log [NLOG];
  int db_log_n = 0;

  function automatic bit db_any(int t1, int t2);
    for (int i = db_log_n - 1; i >= 0; i--) begin
      if (db_log[i] < t1)
        return 1'b0;
      if (db_log[i] <= t2)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // 0 clears work, 1 flagged by a doorbell, 2 either
  function automatic int re_flag(int id, int now);
    int hi;
    hi = ev_c[id] + RE_WINDOW;
    if (hi > now)
      hi = now;
    if (db_any(ev_b[id], ev_c[id]))
      return 1;
    if (db_any(ev_glo[id], ev_b[id] - 1) || db_any(ev_c[id] + 1, hi))
      return 2;
    return 0;
  endfunction

  function automatic int ev_variants(int id, int now);
    if (ev_opt[id])
      return 2;
    if (ev_kind[id] == EV_RE && re_flag(id, now) == 2)
      return 2;
    return 1;
  endfunction

  function automatic logic [47:0] ev_apply(logic [47:0] w, int id, int v, int now);
    int st;
    int f;
    st = int'(w[1:0]);
    if (ev_opt[id] && v == 1)
      return w;
    if (st == S_DIS)
      return w;
    case (ev_kind[id])
      EV_ACK: begin
        w[14:10] = 5'(ev_nump[id]);
        w[47:43] = 5'(ev_seq[id]);
      end
      EV_NRDY: begin
        w[14:10] = 5'd0;
        if (st == S_READY)
          w[1:0] = 2'(S_PARK);
      end
      EV_ERDY: begin
        w[14:10] = 5'(ev_nump[id]);
        if (st == S_PARK)
          w[1:0] = 2'(S_READY);
      end
      EV_DB: begin
        w[42] = 1'b1;
        w[30:15] = 16'(ev_stream[id]);
      end
      EV_RE: begin
        f = re_flag(id, now);
        if (f == 0 || (f == 2 && v == 0 && !ev_opt[id]))
          w[42] = 1'b0;
      end
      default: ;
    endcase
    return w;
  endfunction

  function automatic bit drops_on_disabled(int id);
    return ev_kind[id] != EV_RE;
  endfunction

  function automatic void note_known(int ctx);
    if (!known[ctx]) begin
      known[ctx] = 1'b1;
      known_list.push_back(ctx);
    end
  endfunction

  function automatic void set_word(int ctx, logic [47:0] w);
    cand_n[ctx] = 1;
    cand_w[ctx][0] = w;
    cand_m[ctx][0] = 64'h0;
    note_known(ctx);
  endfunction

  function automatic int new_event(int kind, int ctx, int src, int nump, int seq, int stream, int t);
    int id;
    id = ev_count % NEV;
    ev_count++;
    ev_kind[id] = kind;
    ev_ctx[id] = ctx;
    ev_src[id] = src;
    ev_nump[id] = nump;
    ev_seq[id] = seq;
    ev_stream[id] = stream;
    ev_t[id] = t;
    ev_cert[id] = NEVER;
    ev_opt[id] = 1'b0;
    ev_b[id] = 0;
    ev_c[id] = 0;
    ev_glo[id] = 0;
    return id;
  endfunction

  task automatic push_event(int id);
    int ctx;
    ctx = ev_ctx[id];
    note_known(ctx);
    if (pn[ctx] >= NPEND) begin
      fail($sformatf("bench: more than %0d events in flight on context %0d", NPEND, ctx));
      return;
    end
    pl[ctx][pn[ctx]] = id;
    pn[ctx]++;
    if (!in_pend_list[ctx]) begin
      in_pend_list[ctx] = 1'b1;
      pend_list.push_back(ctx);
    end
  endtask

  // scratch set of candidates
  logic [47:0] tw [NSCRATCH];
  logic [63:0] tm [NSCRATCH];
  int tn = 0;
  bit tn_overflow = 1'b0;

  // add a candidate unless it is there already
  function automatic void cand_add(logic [47:0] w, logic [63:0] m);
    for (int i = 0; i < tn; i++)
      if (tw[i] == w && tm[i] == m)
        return;
    if (tn < NSCRATCH) begin
      tw[tn] = w;
      tm[tn] = m;
      tn++;
    end else begin
      tn_overflow = 1'b1;
    end
  endfunction

  task automatic cand_store(int ctx, string what);
    if (tn_overflow) begin
      fail($sformatf("bench: more than %0d candidate states for context %0d after %s", NSCRATCH, ctx, what));
      tn_overflow = 1'b0;
    end
    if (tn > NCAND) begin
      fail($sformatf("bench: %0d candidate states for context %0d after %s", tn, ctx, what));
      tn = NCAND;
    end
    cand_n[ctx] = tn;
    for (int i = 0; i < tn; i++) begin
      cand_w[ctx][i] = tw[i];
      cand_m[ctx][i] = tm[i];
    end
  endtask

  // apply every pending event that is now certain to have taken effect
  task automatic retire(int ctx, bit force_all);
    int id;
    int nd;
    int ne;
    while (pn[ctx] > 0 && (force_all || ev_cert[pl[ctx][0]] <= cyc)) begin
      id = pl[ctx][0];
      tn = 0;
      nd = 0;
      ne = 0;
      for (int c = 0; c < cand_n[ctx]; c++) begin
        if (cand_m[ctx][c][0]) begin
          cand_add(cand_w[ctx][c], cand_m[ctx][c] >> 1);
        end else begin
          if (cand_w[ctx][c][1:0] == 2'(S_DIS) && drops_on_disabled(id))
            nd++;
          else
            ne++;
          for (int v = 0; v < ev_variants(id, cyc); v++)
            cand_add(ev_apply(cand_w[ctx][c], id, v, cyc), cand_m[ctx][c] >> 1);
        end
      end
      if (nd > 0 && ne == 0 && !ev_opt[id])
        exp_dropped++;
      else if (nd > 0)
        dropped_exact = 1'b0;
      cand_store(ctx, "an event took effect");
      for (int i = 1; i < pn[ctx]; i++)
        pl[ctx][i - 1] = pl[ctx][i];
      pn[ctx]--;
    end
  endtask

  task automatic retire_all(bit force_all);
    int keep [$];
    foreach (pend_list[i]) begin
      retire(pend_list[i], force_all);
      if (pn[pend_list[i]] > 0)
        keep.push_back(pend_list[i]);
      else
        in_pend_list[pend_list[i]] = 1'b0;
    end
    pend_list = keep;
  endtask

  function automatic bit mask_closed(int ctx, logic [63:0] m);
    for (int i = 0; i < pn[ctx]; i++)
      if (m[i])
        for (int j = 0; j < i; j++)
          if (!m[j] && ev_src[pl[ctx][j]] == ev_src[pl[ctx][i]])
            return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit burst_fits(logic [47:0] w, logic [63:0] bd, int hlo, int hhi);
    int len;
    int cr;
    int mx;
    int m;
    len = int'(bd[24:20]);
    cr = int'(w[14:10]);
    mx = int'(w[9:6]) + 1;
    m = cr < mx ? cr : mx;
    if (w[1:0] != 2'(S_READY) || !w[42] || cr == 0)
      return 1'b0;
    if (bd[7:6] != w[4:3] || bd[19] != w[5] || bd[45:30] != w[30:15] || bd[29:25] != w[47:43])
      return 1'b0;
    if (len < 1 || len > m)
      return 1'b0;
    if (len < m)
      return hlo <= len && len <= hhi;
    return hhi >= len;
  endfunction

  // ------------------------------------------------------------------
  // host credits, tags and bursts

  int hret_total [4];
  int host_used [4];
  int hr_n [4];
  int hr_cyc [4][NLOG / 8];
  int hr_cum [4][NLOG / 8];
  bit host_saturated [4];
  bit host_exact [4];

  bit inflight [4][64];
  int last_tag_free [4] = '{-100, -100, -100, -100};
  int inflight_n [4];
  int tag_ctx [4][64];
  int tag_b [4][64];
  int tag_glo [4][64];

  int bursts_total = 0;
  bit order_on = 1'b0;
  int order_ctx [$];
  int order_cyc [$];
  int order_len [$];
  int burst_cnt [NCTX];
  int burst_len [NCTX];
  int last_burst_cyc [NCTX];
  int port_bursts [4];
  int ready_high_run = 0;
  int last_activity = 0;
  int last_burst_port = -1;
  int last_burst_ctx = -1;
  int last_transfer_cyc = -10;
  int b2b_same_port = 0;
  int b2b_diff_ctx = 0;

  // ERDY latency probe
  int lat_ctx = -1;
  int lat_id = -1;
  int lat_wcyc = -1;
  int lat_result = -1;

  // simple per-context credit count for traffic generators
  int rem [NCTX];
  bit busy [NCTX];

  function automatic int hret_upto(int p, int t);
    for (int i = hr_n[p] - 1; i >= 0; i--)
      if (hr_cyc[p][i] <= t)
        return hr_cum[p][i];
    return 0;
  endfunction

  // completion engine: automatic completions
  bit te_on = 1'b0;
  int te_lat_min = 10;
  int te_lat_max = 40;
  int te_re_pct = 0;
  int te_status = 0;
  bit te_fixed_status = 1'b0;
  int te_due [NTE];
  logic [31:0] te_word [NTE];
  bit te_used [NTE];
  int te_count = 0;
  bit te_spread = 1'b0;

  // manual completion words and host returns
  logic [31:0] mq [$];
  bit cpl_offer = 1'b0;
  logic [31:0] hq [$];
  int hq_credits [4];
  bit auto_host = 1'b0;
  bit auto_host_port [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  int auto_host_floor = 200;

  function automatic void te_schedule(logic [31:0] w, int due);
    for (int i = 0; i < NTE; i++)
      if (!te_used[i]) begin
        te_used[i] = 1'b1;
        te_due[i] = due;
        te_word[i] = w;
        te_count++;
        return;
      end
  endfunction

  // The completion port takes one word a cycle, so completions fall behind
  // bursts of one packet. With te_spread the port with the most bursts in
  // flight is served first, so that no port runs out of tags while the
  // others have plenty.
  function automatic bit te_before(int i, int j);
    int flight_i;
    int flight_j;
    flight_i = inflight_n[te_word[i][2:1]];
    flight_j = inflight_n[te_word[j][2:1]];
    if (te_spread && flight_i != flight_j)
      return flight_i > flight_j;
    return te_due[i] < te_due[j];
  endfunction

  task automatic on_burst(logic [63:0] bd, int first);
    int p;
    int tag;
    int ctx;
    int len;
    int hlo;
    int hhi;
    int glo;
    logic [47:0] w;
    logic [63:0] delta;
    int nv;
    int bi [NPEND];
    int st;

    p = int'(bd[7:6]);
    tag = int'(bd[5:0]);
    ctx = int'({bd[13:8], bd[18:14]});
    len = int'(bd[24:20]);
    if (trace)
      $display("burst cycle %0d first %0d port %0d ctx %0d len %0d seq %0d tag %0d host %0d",
               cyc, first, p, ctx, len, bd[29:25], tag, hret_total[p] - host_used[p]);
    bursts_total++;
    port_bursts[p]++;
    last_activity = cyc;

    if (bd[63:46] != 0)
      fail($sformatf("burst %h has reserved bits set", bd));
    if (bd[18:14] == 0)
      fail($sformatf("burst %h names dci 0", bd));
    if (inflight[p][tag])
      fail($sformatf("burst %h reuses tag %0d of port %0d while in flight", bd, tag, p));
    if (ready_high_run >= 16 && last_tag_free[p] < first - 24 && !core_reset_near()) begin
      int lowest;
      lowest = -1;
      for (int t = 63; t >= 0; t--)
        if (!inflight[p][t])
          lowest = t;
      if (tag != lowest)
        fail($sformatf("burst %h takes tag %0d of port %0d, the lowest free tag is %0d", bd, tag, p, lowest));
    end

    // host credits at the grant
    glo = ready_high_run >= 16 ? first - 16 : -1;
    hhi = hret_total[p] - host_used[p];
    hlo = glo < 0 ? -1000 : hret_upto(p, glo - HOST_LATENCY) - host_used[p];
    if (host_saturated[p]) begin
      hlo = -1000;
      hhi = 1000;
    end
    if (hhi < len)
      fail($sformatf("burst %h overspends host credits of port %0d (at most %0d)", bd, p, hhi));

    // candidates that explain the burst: each takes a further prefix of the
    // pending events of every source, sent early enough to precede the grant
    tn = 0;
    for (int c = 0; c < cand_n[ctx]; c++) begin
      int sidx [7][NPEND];
      int sn [7];
      int sk [7];
      int combos;
      for (int q = 0; q < 7; q++) begin
        sn[q] = 0;
        sk[q] = 0;
      end
      for (int i = 0; i < pn[ctx]; i++) begin
        int q;
        q = ev_src[pl[ctx][i]];
        if (cand_m[ctx][c][i])
          sk[q]++;
        else if (ev_t[pl[ctx][i]] < first - 3) begin
          sidx[q][sn[q]] = i;
          sn[q]++;
        end
      end
      combos = 1;
      for (int q = 0; q < 7; q++)
        combos = combos * (sn[q] + 1);
      if (combos > 4096) begin
        fail($sformatf("bench: %0d event orders on context %0d", combos, ctx));
        combos = 4096;
      end
      for (int k = 0; k < combos; k++) begin
        int rest;
        rest = k;
        delta = '0;
        for (int q = 0; q < 7; q++) begin
          int take;
          take = rest % (sn[q] + 1);
          rest = rest / (sn[q] + 1);
          for (int j = 0; j < take; j++)
            delta[sidx[q][j]] = 1'b1;
        end
        nv = 0;
        for (int i = 0; i < pn[ctx]; i++)
          if (delta[i] && ev_variants(pl[ctx][i], cyc) > 1) begin
            bi[i] = nv;
            nv++;
          end else begin
            bi[i] = -1;
          end
        for (int v = 0; v < (1 << nv); v++) begin
          w = cand_w[ctx][c];
          for (int i = 0; i < pn[ctx]; i++)
            if (delta[i])
              w = ev_apply(w, pl[ctx][i], bi[i] < 0 ? 0 : ((v >> bi[i]) & 1), cyc);
          if (burst_fits(w, bd, hlo, hhi)) begin
            w[14:10] = w[14:10] - 5'(len);
            w[47:43] = w[47:43] + 5'(len);
            cand_add(w, cand_m[ctx][c] | delta);
          end
        end
      end
    end
    if (tn == 0) begin
      fail($sformatf("burst %h (ctx %0d len %0d seq %0d) fits no state of the context (host %0d..%0d)",
                     bd, ctx, len, bd[29:25], hlo, hhi));
      for (int c = 0; c < cand_n[ctx]; c++)
        $display("  candidate %0d: %s taken %b", c, wstr(cand_w[ctx][c]), cand_m[ctx][c]);
      for (int i = 0; i < pn[ctx]; i++)
        $display("  pending %0d: kind %0d src %0d nump %0d seq %0d t %0d", i, ev_kind[pl[ctx][i]],
                 ev_src[pl[ctx][i]], ev_nump[pl[ctx][i]], ev_seq[pl[ctx][i]], ev_t[pl[ctx][i]]);
    end else begin
      cand_store(ctx, "a burst");
    end

    // bookkeeping
    host_used[p] += len;
    if (!inflight[p][tag])
      inflight_n[p]++;
    inflight[p][tag] = 1'b1;
    tag_ctx[p][tag] = ctx;
    tag_b[p][tag] = first;
    tag_glo[p][tag] = glo < 0 ? first - 400 : glo;
    burst_cnt[ctx]++;
    burst_len[ctx] += len;
    last_burst_cyc[ctx] = cyc;
    if (order_on) begin
      order_ctx.push_back(ctx);
      order_cyc.push_back(cyc);
      order_len.push_back(len);
    end
    if (busy[ctx]) begin
      rem[ctx] -= len;
      if (rem[ctx] <= 0)
        busy[ctx] = 1'b0;
    end
    if (last_transfer_cyc == cyc - 1 && last_burst_port == p) begin
      b2b_same_port++;
      if (last_burst_ctx != ctx)
        b2b_diff_ctx++;
    end
    last_transfer_cyc = cyc;
    last_burst_port = p;
    last_burst_ctx = ctx;
    if (ctx == lat_ctx && lat_wcyc >= 0 && lat_result < 0)
      lat_result = first - lat_wcyc - 3;

    // completion
    if (te_on) begin
      logic [31:0] cw;
      int status;
      status = te_fixed_status ? te_status : (rndr(100) < te_re_pct ? 1 : (rndr(4) == 0 ? 2 + rndr(2) : 0));
      cw = '0;
      cw[0] = 1'b0;
      cw[2:1] = 2'(p);
      cw[8:3] = 6'(tag);
      cw[10:9] = 2'(status);
      cw[31:16] = 16'(rnd());
      te_schedule(cw, cyc + te_lat_min + rndr(te_lat_max - te_lat_min + 1));
    end
  endtask

  task automatic on_completion(logic [31:0] w);
    int p;
    int tag;
    int id;
    p = int'(w[2:1]);
    last_activity = cyc;
    if (w[0]) begin
      hret_total[p] += int'(w[15:11]);
      if (hret_total[p] - host_used[p] > 255)
        host_saturated[p] = 1'b1;
      if (hr_n[p] < NLOG / 8) begin
        hr_cyc[p][hr_n[p]] = cyc;
        hr_cum[p][hr_n[p]] = hret_total[p];
        hr_n[p]++;
      end
      if (w[31])
        hq_credits[p] -= int'(w[15:11]);
      return;
    end
    tag = int'(w[8:3]);
    if (!inflight[p][tag]) begin
      exp_stale++;
      return;
    end
    inflight[p][tag] = 1'b0;
    inflight_n[p]--;
    last_tag_free[p] = cyc;
    if (w[10:9] == 2'd1) begin
      id = new_event(EV_RE, tag_ctx[p][tag], SRC_CPL, 0, 0, 0, cyc);
      ev_b[id] = tag_b[p][tag];
      ev_c[id] = cyc;
      ev_glo[id] = tag_glo[p][tag];
      ev_cert[id] = cyc + RE_WINDOW;
      push_event(id);
      if (trace)
        $display("ring empty ctx %0d port %0d tag %0d burst %0d accepted %0d grant from %0d flag now %0d", tag_ctx[p][tag],
                 p, tag, ev_b[id], cyc, ev_glo[id], re_flag(id, cyc));
    end
  endtask

  task automatic on_doorbell(logic [31:0] w);
    int id;
    int ctx;
    last_activity = cyc;
    if (db_log_n < NLOG) begin
      db_log[db_log_n] = cyc;
      db_log_n++;
    end
    if (w[7:0] == 0 || w[7:0] > 31 || w[15:8] > 63) begin
      exp_dropped++;
      return;
    end
    ctx = int'(w[15:8]) * 32 + int'(w[7:0]);
    id = new_event(EV_DB, ctx, SRC_DB, 0, 0, int'(w[31:16]), cyc);
    ev_cert[id] = cyc + DB_MARGIN;
    push_event(id);
    if (trace)
      $display("doorbell ctx %0d accepted %0d", ctx, cyc);
  endtask

  // ------------------------------------------------------------------
  // reset tracking

  int core_fall = 1;
  int core_rise = NEVER;
  bit core_pin_q = 1'b0;
  int core_resets = 0;
  int link_fall = 1;
  int link_rise = NEVER;
  bit link_pin_q = 1'b0;
  int link_resets = 0;

  function automatic bit core_ports_blocked();
    if (!core_pin_q)
      return cyc >= core_fall + 3;
    return cyc <= core_rise + 256;
  endfunction

  function automatic bit core_reset_near();
    return !core_pin_q || cyc <= core_rise + 300;
  endfunction

  int last_cpl_cyc = -1;

  // first acceptance new_word each core reset
  int first_db = -1;
  int first_cpl = -1;
  int first_ack = -1;

  // ------------------------------------------------------------------
  // doorbells

  logic [31:0] dq [$];

  // ------------------------------------------------------------------
  // core-side monitor and drivers

  int ready_mode = 1;
  int ready_pct = 100;
  bit bv_wait = 1'b0;
  logic [63:0] bd_wait = '0;
  int b_first = 0;
  int req_start = 0;
  bit req_q = 1'b0;
  bit ack_q = 1'b0;
  int acks = 0;

  // throughput windows
  bit win_on = 1'b0;
  int win_bursts = 0;
  int win_credits = 0;
  int win_cycles = 0;
  int win_port [4];
  int win_held = 0;
  int win_max_flight = 0;
  int win_min_host = 1000;
  int win_fifo_low = 0;
  int win_first = 0;
  int win_doorbells = 0;

  always @(posedge core_clk) begin
    cyc = cyc + 1;
    if (cyc > watchdog && !finishing) begin
      fail($sformatf("watchdog after %0d core cycles", watchdog));
      finishing = 1'b1;
      $finish;
    end

    // core reset pin as seen at this edge
    if (!core_rst_n && core_pin_q) begin
      core_fall = cyc;
      core_rise = NEVER;
    end
    if (core_rst_n && !core_pin_q)
      core_rise = cyc;
    core_pin_q = core_rst_n;

    if (checks_on) begin
      // quiet ports while in core reset
      if (core_ports_blocked()) begin
        if (burst_valid)
          fail("burst_valid high while in core reset");
        if (db_ready)
          fail("db_ready high while in core reset");
        if (cpl_ready)
          fail("cpl_ready high while in core reset");
        if (reg_ack)
          fail("reg_ack high while in core reset");
      end

      // burst port
      if (bv_wait && !core_reset_near()) begin
        if (!burst_valid)
          fail($sformatf("burst_valid fell before the transfer of %h", bd_wait));
        else if (burst_data != bd_wait)
          fail($sformatf("burst_data changed from %h to %h before the transfer", bd_wait, burst_data));
      end
      if (burst_valid) begin
        if (!bv_wait || burst_data != bd_wait)
          b_first = cyc;
        last_activity = cyc;
        if (burst_ready) begin
          if (win_on)
            win_bursts++;
          on_burst(burst_data, b_first);
        end
      end
      bv_wait = burst_valid && !burst_ready;
      bd_wait = burst_data;
      ready_high_run = burst_ready ? ready_high_run + 1 : 0;

      // completions
      if (cyc == core_fall + 3 && !core_pin_q) begin
        first_db = -1;
        first_cpl = -1;
        first_ack = -1;
      end
      if (cpl_valid && cpl_ready) begin
        last_cpl_cyc = cyc;
        if (first_cpl < 0)
          first_cpl = cyc;
        on_completion(cpl_data);
      end

      // doorbells
      if (db_valid && db_ready) begin
        if (first_db < 0)
          first_db = cyc;
        if (win_on)
          win_doorbells++;
        on_doorbell(db_data);
        void'(dq.pop_front());
      end

      // register port protocol
      if (reg_req && (!req_q || ack_q))
        req_start = cyc - 1;
      if (reg_ack) begin
        acks++;
        if (first_ack < 0)
          first_ack = cyc;
        if (!reg_req)
          fail("reg_ack without a request");
        else if (req_start == cyc - 1)
          fail($sformatf("reg_ack in the first cycle of the request to %h", reg_addr));
      end else if (reg_rdata != 32'h0) begin
        fail($sformatf("reg_rdata %h without reg_ack", reg_rdata));
      end
      req_q = reg_req;
      ack_q = reg_ack;

      if (win_on) begin
        win_cycles++;
        for (int p = 0; p < 4; p++) begin
          win_held += lcredit[p];
          if (inflight_n[p] > win_max_flight)
            win_max_flight = inflight_n[p];
          if (hret_total[p] - host_used[p] < win_min_host)
            win_min_host = hret_total[p] - host_used[p];
          if (lcredit[p] >= fifo_depth - 1)
            win_fifo_low++;
        end
      end

      retire_all(1'b0);
    end

    // next completion word
    if (!cpl_valid || cpl_ready) begin
      logic [31:0] w;
      bit have;
      have = 1'b0;
      if (!core_rst_n) begin
        have = 1'b0;
      end
      if (mq.size() > 0) begin
        w = mq.pop_front();
        have = 1'b1;
      end else if (hq.size() > 0) begin
        w = hq.pop_front();
        have = 1'b1;
      end else begin
        int best;
        best = -1;
        if (te_count > 0)
          for (int i = 0; i < NTE; i++)
            if (te_used[i] && te_due[i] <= cyc && (best < 0 || te_before(i, best)))
              best = i;
        if (best >= 0) begin
          w = te_word[best];
          te_used[best] = 1'b0;
          te_count--;
          have = 1'b1;
        end
      end
      cpl_valid <= have;
      cpl_data <= have ? w : 32'h0;
      cpl_offer = have;
      if (have)
        last_activity = cyc;
    end

    // automatic host-credit returns
    if (auto_host)
      for (int p = 0; p < 4; p++) begin
        int est;
        est = hret_total[p] + hq_credits[p] - host_used[p];
        if (auto_host_port[p] && est < auto_host_floor && hq_credits[p] == 0) begin
          int n;
          n = 255 - est;
          if (n > 31)
            n = 31;
          if (n > 0) begin
            logic [31:0] hw;
            hw = '0;
            hw[0] = 1'b1;
            hw[2:1] = 2'(p);
            hw[15:11] = 5'(n);
            hw[31] = 1'b1;
            hq.push_back(hw);
            hq_credits[p] += n;
          end
        end
      end

    // next doorbell
    db_valid <= dq.size() > 0;
    db_data <= dq.size() > 0 ? dq[0] : 32'h0;

    // transfer engine readiness
    case (ready_mode)
      0: burst_ready <= 1'b0;
      1: burst_ready <= 1'b1;
      default: burst_ready <= rndr(100) < ready_pct;
    endcase
  end

  // ------------------------------------------------------------------
  // link side

  logic [39:0] lq [4][NLQ];
  int lq_gap [4][NLQ];
  int lq_tag [4][NLQ];
  int lq_head [4];
  int lq_tail [4];
  int lq_wait [4];
  int lcredit [4];
  int credits_total [4];
  int credits_epoch [4];
  int sent_epoch [4];
  int popped_epoch [4];
  int hq_ev [4][NLQ];
  int hdr_pending_id [4];
  int hdr_pending_tag [4];
  int gen_mode = 0;
  bit gen_on [4];
  int credit_log_last [4];
  int credits_since [4];
  int credit_quiet_from = NEVER;
  int credit_quiet_to = 0;
  int link_fall_l = 0;
  int link_rise_l = NEVER;
  int min_lcredit [4];
  int sent_total [4];
  int bad_hdr_sent = 0;

  function automatic int lq_size(int p);
    return lq_tail[p] - lq_head[p];
  endfunction

  function automatic void lq_push(int p, logic [39:0] h, int gap, int tag);
    lq[p][lq_tail[p] % NLQ] = h;
    lq_gap[p][lq_tail[p] % NLQ] = gap;
    lq_tag[p][lq_tail[p] % NLQ] = tag;
    lq_tail[p]++;
  endfunction

  // a header is on the wire: record it against its context
  task automatic on_header_sent(int p, logic [39:0] h, bit from_filler);
    int ctx;
    int id;
    int kind;
    ctx = int'(h[7:2]) * 32 + int'(h[12:8]);
    kind = int'(h[1:0]);
    id = -1;
    sent_total[p]++;
    if (kind == 3 || h[12:8] == 0) begin
      bad_hdr_sent++;
      if (!from_filler)
        exp_dropped++;
    end else begin
      id = new_event(kind == 0 ? EV_ACK : (kind == 1 ? EV_NRDY : EV_ERDY), ctx, p, int'(h[22:18]),
                     int'(h[17:13]), int'(h[38:23]), cyc);
      push_event(id);
    end
    hq_ev[p][sent_epoch[p] % NLQ] = id;
    sent_epoch[p]++;
    last_activity = cyc;
  endtask

  function automatic logic [39:0] gen_header(int p);
    if (gen_mode == 3)
      return gen_rotation(p);
    return gen_mode == 1 ? gen_workload(p) : gen_stream(p);
  endfunction

  always @(posedge link_clk) begin
    lcyc = lcyc + 1;
    if (!link_rst_n && link_pin_q) begin
      link_fall_l = lcyc;
      link_rise_l = NEVER;
    end
    if (link_rst_n && !link_pin_q)
      link_rise_l = lcyc;
    link_pin_q = link_rst_n;

    for (int p = 0; p < 4; p++) begin
      // header written at this edge
      if (hdr_valid[p] && hdr_pending_tag[p] == 1) begin
        lat_wcyc = cyc;
        hdr_pending_tag[p] = 0;
      end

      // credits
      if (!link_rst_n) begin
        lcredit[p] = 0;
        if (checks_on && hdr_credit[p] && lcyc >= link_fall_l + 4)
          fail($sformatf("hdr%0d_credit high while in link reset", p));
      end else if (hdr_credit[p] && checks_on) begin
        lcredit[p]++;
        credits_total[p]++;
        credits_epoch[p]++;
        credits_since[p]++;
        last_activity = cyc;
        if (win_on)
          win_credits++;
        if (cyc >= credit_quiet_from && cyc <= credit_quiet_to)
          fail($sformatf("hdr%0d_credit returned while the FIFO read side is in core reset", p));
        if (fifo_depth > 0 && lcredit[p] > fifo_depth)
          fail($sformatf("port %0d holds %0d credits, more than FIFO_DEPTH %0d", p, lcredit[p], fifo_depth));
        if (fifo_depth > 0)
          while (credits_epoch[p] - fifo_depth > popped_epoch[p] && popped_epoch[p] < sent_epoch[p]) begin
            int id;
            id = hq_ev[p][popped_epoch[p] % NLQ];
            if (id >= 0)
              ev_cert[id] = cyc + HDR_MARGIN;
            popped_epoch[p]++;
          end
        if (fifo_depth > 0 && credits_epoch[p] - fifo_depth > sent_epoch[p])
          fail($sformatf("port %0d returned a credit for a header never sent", p));
      end

      // next header
      if (link_rst_n && checks_on && lq_wait[p] > 0) begin
        lq_wait[p]--;
        hdr_valid[p] <= 1'b0;
      end else if (link_rst_n && checks_on && lcredit[p] > 0) begin
        if (lq_size(p) == 0 && gen_on[p])
          lq_push(p, gen_header(p), 0, 2);
        if (lq_size(p) > 0 && lq_gap[p][lq_head[p] % NLQ] > 0) begin
          lq_wait[p] = lq_gap[p][lq_head[p] % NLQ] - 1;
          lq_gap[p][lq_head[p] % NLQ] = 0;
          hdr_valid[p] <= 1'b0;
        end else if (lq_size(p) > 0) begin
          logic [39:0] h;
          h = lq[p][lq_head[p] % NLQ];
          hdr_pending_tag[p] = lq_tag[p][lq_head[p] % NLQ];
          lq_head[p]++;
          hdr_valid[p] <= 1'b1;
          hdr_data[p] <= h;
          lcredit[p]--;
          on_header_sent(p, h, lq_tag[p][(lq_head[p] - 1) % NLQ] == 2);
          if (lcredit[p] < min_lcredit[p])
            min_lcredit[p] = lcredit[p];
        end else begin
          hdr_valid[p] <= 1'b0;
        end
      end else begin
        hdr_valid[p] <= 1'b0;
        if (!link_rst_n || lcredit[p] == 0)
          if (lq_size(p) > 0 && lcredit[p] < min_lcredit[p])
            min_lcredit[p] = lcredit[p];
      end
    end
  end

  // ------------------------------------------------------------------
  // register port

  // register requests are presented and retired by a clocked driver
  int ra_go = 0;
  int ra_done = 0;
  int ra_issued = 0;
  bit ra_wr = 1'b0;
  logic [11:0] ra_addr = 12'h0;
  logic [31:0] ra_wdata = 32'h0;
  logic [31:0] ra_rdata = 32'h0;

  always @(posedge core_clk) begin
    if (reg_req && reg_ack) begin
      ra_rdata = reg_rdata;
      ra_done = ra_done + 1;
      reg_req <= 1'b0;
      reg_write <= 1'b0;
      reg_addr <= 12'h0;
      reg_wdata <= 32'h0;
    end
    if (ra_issued == ra_done && ra_go > ra_done) begin
      reg_req <= 1'b1;
      reg_write <= ra_wr;
      reg_addr <= ra_addr;
      reg_wdata <= ra_wdata;
      ra_issued = ra_issued + 1;
    end
  end

  task automatic x_reg_access(bit wr, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int start;
    ra_wr = wr;
    ra_addr = addr;
    ra_wdata = wdata;
    ra_go++;
    start = cyc;
    while (ra_done != ra_go && cyc - start < 2000)
      @(posedge core_clk);
    if (ra_done != ra_go)
      fail($sformatf("register access to %h not acknowledged in 2000 cycles", addr));
    rdata = ra_rdata;
  endtask

  task automatic x_reg_wr(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    x_reg_access(1'b1, addr, data, unused);
  endtask

  task automatic x_reg_rd(logic [11:0] addr, output logic [31:0] data);
    x_reg_access(1'b0, addr, 32'h0, data);
  endtask

  task automatic x_expect_reg(logic [11:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] d;
    x_reg_rd(addr, d);
    if ((d & mask) != (value & mask))
      fail($sformatf("%s: register %h read %h, expected %h (mask %h)", what, addr, d, value, mask));
  endtask

  int stage_index = -1;
  logic [31:0] stage_lo = 32'h0;
  logic [31:0] stage_hi = 32'h0;
  bit stage_valid = 1'b0;

  task automatic x_ctx_write_raw(int ctx, logic [47:0] w);
    if (!stage_valid || stage_index != ctx)
      x_reg_wr(A_INDEX, 32'(ctx));
    if (!stage_valid || stage_lo != w[31:0])
      x_reg_wr(A_LO, w[31:0]);
    if (!stage_valid || stage_hi != {16'h0, w[47:32]})
      x_reg_wr(A_HI, {16'h0, w[47:32]});
    x_reg_wr(A_CMD, 32'd2);
    stage_index = ctx;
    stage_lo = w[31:0];
    stage_hi = {16'h0, w[47:32]};
    stage_valid = 1'b1;
  endtask

  // write a context whose events have all taken effect
  task automatic x_ctx_write(int ctx, logic [47:0] w);
    int t;
    t = cyc;
    while (pn[ctx] > 0 && cyc - t < 400)
      @(posedge core_clk);
    retire(ctx, 1'b1);
    x_ctx_write_raw(ctx, w);
    set_word(ctx, w);
  endtask

  task automatic x_ctx_read(int ctx, output logic [47:0] w);
    logic [31:0] lo;
    logic [31:0] hi;
    if (!stage_valid || stage_index != ctx)
      x_reg_wr(A_INDEX, 32'(ctx));
    x_reg_wr(A_CMD, 32'd1);
    x_reg_rd(A_LO, lo);
    x_reg_rd(A_HI, hi);
    w = {hi[15:0], lo};
    stage_index = ctx;
    stage_lo = lo;
    stage_hi = {16'h0, hi[15:0]};
    stage_valid = 1'b1;
  endtask

  // compare a context with its candidates and keep the ones that match
  task automatic x_check_ctx(int ctx, logic [47:0] mask, string what, output logic [47:0] w);
    int keep;
    retire(ctx, 1'b1);
    x_ctx_read(ctx, w);
    keep = 0;
    for (int c = 0; c < cand_n[ctx]; c++)
      if ((cand_w[ctx][c] & mask) == (w & mask)) begin
        cand_w[ctx][keep] = cand_w[ctx][c];
        cand_m[ctx][keep] = cand_m[ctx][c];
        keep++;
      end
    if (keep == 0) begin
      fail($sformatf("%s: context %0d reads %s", what, ctx, wstr(w)));
      for (int c = 0; c < cand_n[ctx]; c++)
        $display("  expected %s (mask %h)", wstr(cand_w[ctx][c]), mask);
    end else begin
      cand_n[ctx] = keep;
    end
    // listed is known once a context has left every list for good
    if (w[2] && port_settled(int'(w[4:3])))
      fail($sformatf("%s: context %0d %s is still listed at rest", what, ctx, wstr(w)));
  endtask

  function automatic bit port_settled(int p);
    return !host_saturated[p] && hret_total[p] - host_used[p] > 0 && inflight_n[p] < 64 && cyc - last_activity >= 30;
  endfunction

  function automatic bit eligible_word(logic [47:0] w);
    return w[1:0] == 2'(S_READY) && w[42] && w[14:10] != 0;
  endfunction


  // ------------------------------------------------------------------
  // waiting

  task automatic wait_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  function automatic bit stimulus_idle();
    for (int p = 0; p < 4; p++)
      if (lq_size(p) > 0 || lq_wait[p] > 0 || hdr_valid[p])
        return 1'b0;
    return dq.size() == 0 && mq.size() == 0 && hq.size() == 0 && te_count == 0 && !cpl_offer;
  endfunction

  task automatic x_wait_quiet(int n, int limit = 20000);
    int t;
    t = cyc;
    while (!(stimulus_idle() && cyc - last_activity >= n && !burst_valid)) begin
      @(posedge core_clk);
      if (cyc - t > limit) begin
        fail($sformatf("ports still busy after %0d cycles (burst_valid %0d)", limit, burst_valid));
        return;
      end
    end
    retire_all(1'b1);
  endtask

  task automatic send_hdr(int p, logic [39:0] h, int gap = 0, int tag = 0);
    lq_push(p, h, gap, tag);
  endtask

  task automatic x_wait_link_drained(int limit = 5000);
    int t;
    t = cyc;
    while (lq_size(0) + lq_size(1) + lq_size(2) + lq_size(3) > 0 || lq_wait[0] + lq_wait[1] + lq_wait[2] + lq_wait[3] > 0) begin
      @(posedge core_clk);
      if (cyc - t > limit) begin
        fail("link queues did not drain");
        return;
      end
    end
  endtask

  task automatic host_return(int p, int n);
    logic [31:0] w;
    while (n > 0) begin
      w = '0;
      w[0] = 1'b1;
      w[2:1] = 2'(p);
      w[15:11] = 5'(n > 31 ? 31 : n);
      mq.push_back(w);
      n -= n > 31 ? 31 : n;
    end
  endtask

  task automatic complete(int p, int tag, int status);
    logic [31:0] w;
    w = '0;
    w[2:1] = 2'(p);
    w[8:3] = 6'(tag);
    w[10:9] = 2'(status);
    mq.push_back(w);
  endtask

  task automatic doorbell(int ctx, int stream);
    dq.push_back({16'(stream), 8'(ctx >> 5), 8'(ctx & 31)});
  endtask

  task automatic x_wait_mq_empty();
    int t;
    t = cyc;
    while ((mq.size() > 0 || cpl_offer) && cyc - t < 3000)
      @(posedge core_clk);
  endtask

  // ------------------------------------------------------------------
  // checks at rest

  int exp_parked [4];
  int exp_active [4];

  task automatic count_states(output bit exact);
    exact = 1'b1;
    for (int p = 0; p < 4; p++) begin
      exp_parked[p] = 0;
      exp_active[p] = 0;
    end
    foreach (known_list[i]) begin
      int ctx;
      logic [47:0] w;
      ctx = known_list[i];
      w = cand_w[ctx][0];
      for (int c = 1; c < cand_n[ctx]; c++)
        if (cand_w[ctx][c][4:0] != w[4:0] || cand_w[ctx][c][1:0] != w[1:0])
          exact = 1'b0;
      if (w[1:0] == 2'(S_PARK))
        exp_parked[int'(w[4:3])]++;
      if (w[1:0] == 2'(S_READY))
        exp_active[int'(w[4:3])]++;
    end
  endtask

  // credits, host credits, tags, counts and no stranded context
  task automatic x_check_rest(string what, bit counters = 1'b0);
    bit exact;
    logic [31:0] d;
    x_wait_quiet(40);
    for (int p = 0; p < 4; p++)
      if (lcredit[p] != fifo_depth)
        fail($sformatf("%s: port %0d link layer holds %0d credits at rest, FIFO_DEPTH is %0d", what, p,
                       lcredit[p], fifo_depth));
    for (int p = 0; p < 4; p++) begin
      x_reg_rd(A_HOST + 12'(4 * p), d);
      if (!host_saturated[p] && d[7:0] != 8'(hret_total[p] - host_used[p]))
        fail($sformatf("%s: HOST_CREDITS%0d reads %0d, expected %0d", what, p, d[7:0],
                       hret_total[p] - host_used[p]));
      if (host_saturated[p]) begin
        host_saturated[p] = 1'b0;
        hret_total[p] = host_used[p] + int'(d[7:0]);
        hr_n[p] = 0;
      end
      x_reg_rd(A_FLIGHT + 12'(4 * p), d);
      if (d[6:0] != 7'(inflight_n[p]))
        fail($sformatf("%s: IN_FLIGHT%0d reads %0d, expected %0d", what, p, d[6:0], inflight_n[p]));
    end
    foreach (known_list[i]) begin
      int ctx;
      bit all_eligible;
      ctx = known_list[i];
      all_eligible = 1'b1;
      for (int c = 0; c < cand_n[ctx]; c++)
        if (!eligible_word(cand_w[ctx][c]))
          all_eligible = 1'b0;
      if (all_eligible && port_settled(int'(cand_w[ctx][0][4:3])))
        fail($sformatf("%s: context %0d %s is ready with work and credits but got no burst", what, ctx,
                       wstr(cand_w[ctx][0])));
    end
    count_states(exact);
    if (exact)
      for (int p = 0; p < 4; p++) begin
        x_expect_reg(A_PARKED + 12'(4 * p), 32'hFFF, 32'(exp_parked[p]), {what, ": PARKED"});
        x_expect_reg(A_ACTIVE + 12'(4 * p), 32'hFFF, 32'(exp_active[p]), {what, ": ACTIVE"});
      end
    if (counters) begin
      if (dropped_exact)
        x_expect_reg(A_DROPPED, 32'hFFFF, 32'(exp_dropped), {what, ": DROPPED"});
      x_expect_reg(A_STALE, 32'hFFFF, 32'(exp_stale), {what, ": STALE_CPL"});
    end
  endtask

  // ------------------------------------------------------------------
  // resets

  task automatic clear_core_model();
    for (int c = 0; c < NCTX; c++) begin
      pn[c] = 0;
      cand_n[c] = 1;
      cand_w[c][0] = '0;
      cand_m[c][0] = '0;
      in_pend_list[c] = 1'b0;
      busy[c] = 1'b0;
      rem[c] = 0;
    end
    pend_list.delete();
    for (int p = 0; p < 4; p++) begin
      hret_total[p] = 0;
      host_used[p] = 0;
      hr_n[p] = 0;
      host_saturated[p] = 1'b0;
      inflight_n[p] = 0;
      hq_credits[p] = 0;
      for (int t = 0; t < 64; t++)
        inflight[p][t] = 1'b0;
    end
    for (int i = 0; i < NTE; i++)
      te_used[i] = 1'b0;
    te_count = 0;
    hq.delete();
    exp_dropped = 0;
    exp_stale = 0;
    dropped_exact = 1'b1;
    stage_valid = 1'b0;
  endtask

  // core reset pin low for n core cycles, changed between edges
  task automatic pulse_core_reset(int n);
    @(posedge core_clk);
    #(core_half * 0.7);
    core_rst_n = 1'b0;
    core_resets++;

    // transfers up to the second edge still reach the design before its reset
    repeat (2) @(posedge core_clk);
    #1;
    clear_core_model();
    repeat (n - 2) @(posedge core_clk);
    #(core_half * 1.3);
    core_rst_n = 1'b1;
  endtask

  // headers not yet known to be popped may be lost in a link reset
  task automatic link_reset_begin();
    for (int p = 0; p < 4; p++) begin
      for (int k = popped_epoch[p]; k < sent_epoch[p]; k++) begin
        int id;
        id = hq_ev[p][k % NLQ];
        if (id >= 0) begin
          ev_opt[id] = 1'b1;
          ev_cert[id] = cyc + HDR_MARGIN;
        end else begin
          dropped_exact = 1'b0;
        end
      end
      credits_epoch[p] = 0;
      sent_epoch[p] = 0;
      popped_epoch[p] = 0;
    end
  endtask

  task automatic pulse_link_reset(int n);
    @(posedge link_clk);
    #2.9;
    link_rst_n = 1'b0;
    link_reset_begin();
    link_resets++;
    repeat (n) @(posedge link_clk);
    #5.1;
    link_rst_n = 1'b1;
  endtask

  task automatic wait_credits_full(int limit = 2000);
    int t;
    t = cyc;
    while ((lcredit[0] != fifo_depth || lcredit[1] != fifo_depth || lcredit[2] != fifo_depth ||
            lcredit[3] != fifo_depth) && cyc - t < limit)
      @(posedge core_clk);
    for (int p = 0; p < 4; p++)
      if (lcredit[p] != fifo_depth)
        fail($sformatf("port %0d holds %0d credits, expected FIFO_DEPTH %0d", p, lcredit[p], fifo_depth));
  endtask

  task automatic power_on();
    logic [31:0] d;
    int expected_depth;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    for (int p = 0; p < 4; p++)
      hdr_data[p] = 40'h0;
    repeat (4) @(posedge core_clk);
    checks_on = 1'b1;
    repeat (16) @(posedge core_clk);
    #1.7;
    link_rst_n = 1'b1;
    @(posedge core_clk);
    #2.3;
    core_rst_n = 1'b1;
    x_reg_rd(A_STATUS, d);
    if (!d[0])
      fail("STATUS reads sweep not done after the first acknowledge");
    fifo_depth = int'(d[12:8]);
    if (fifo_depth < 8 || fifo_depth > 24)
      fail($sformatf("STATUS gives FIFO_DEPTH %0d, outside 8 to 24", fifo_depth));
    if ($value$plusargs("fifo_depth=%d", expected_depth) && fifo_depth != expected_depth)
      fail($sformatf("STATUS gives FIFO_DEPTH %0d, +fifo_depth gives %0d", fifo_depth, expected_depth));
    if (cyc - core_rise < 256)
      fail($sformatf("register access acknowledged %0d cycles after the core reset, before the sweep", cyc - core_rise));
    wait_credits_full();
    // credits that arrived old_word the depth was known
    for (int p = 0; p < 4; p++)
      popped_epoch[p] = 0;
  endtask

  // ------------------------------------------------------------------
  // traffic generators

  int gen_ctx [4][64];
  int gen_n [4];
  int gen_idle [4][8];
  int gen_idle_n [4];
  int gen_long_pct = 20;
  int gen_nrdy_pct = 12;
  int gen_fill = 0;
  int gen_nump = 0;

  // an ACK to the idle context with the fewest events in flight, or a
  // header of the reserved type when they all have many
  function automatic logic [39:0] filler(int p);
    int ctx;
    int start;
    gen_fill++;
    ctx = -1;
    start = rndr(gen_idle_n[p] > 0 ? gen_idle_n[p] : 1);
    for (int k = 0; k < gen_idle_n[p]; k++) begin
      int c;
      c = gen_idle[p][(start + k) % gen_idle_n[p]];
      if (pn[c] < NPEND - 4 && (ctx < 0 || pn[c] < pn[ctx]))
        ctx = c;
    end
    if (ctx < 0) begin
      exp_dropped++;
      return mkh(3, rndr(2048), rndr(32), rndr(32), rndr(65536));
    end
    return mkh(0, ctx, rndr(32), rndr(32), rndr(65536));
  endfunction

  // one event for a context whose credits are used up, else an idle filler
  function automatic logic [39:0] gen_workload(int p);
    int start;
    int ctx;
    logic [47:0] w;
    int mx;
    int n;
    int r;
    start = rndr(gen_n[p]);
    ctx = -1;
    for (int k = 0; k < gen_n[p]; k++) begin
      int c;
      c = gen_ctx[p][(start + k) % gen_n[p]];
      if (!busy[c] && pn[c] == 0 && cand_n[c] == 1 && cand_w[c][0][42]) begin
        ctx = c;
        break;
      end
    end
    if (ctx < 0)
      return filler(p);
    w = cand_w[ctx][0];
    mx = int'(w[9:6]) + 1;
    n = 1 + rndr(mx);
    if (rndr(100) < gen_long_pct)
      n = mx + 1 + rndr(mx);
    if (n > 31)
      n = 31;
    r = rndr(100);
    if (w[1:0] == 2'(S_READY)) begin
      if (r < gen_nrdy_pct)
        return mkh(1, ctx, 0, 0, 0);
      busy[ctx] = 1'b1;
      rem[ctx] = n;
      if (r < gen_nrdy_pct + 10)
        return mkh(2, ctx, 0, n, 0);
      return mkh(0, ctx, rndr(32), n, 0);
    end
    if (r < 80) begin
      busy[ctx] = 1'b1;
      rem[ctx] = n;
      return mkh(2, ctx, 0, n, 0);
    end
    return mkh(0, ctx, rndr(32), n, 0);
  endfunction

  // streams: every context gets gen_nump credits again once it has used them
  function automatic logic [39:0] gen_stream(int p);
    int start;
    start = rndr(gen_n[p] > 0 ? gen_n[p] : 1);
    for (int k = 0; k < gen_n[p]; k++) begin
      int c;
      c = gen_ctx[p][(start + k) % gen_n[p]];
      if (!busy[c] && pn[c] == 0 && cand_n[c] == 1 && cand_w[c][0][42] && cand_w[c][0][1:0] == 2'(S_READY)) begin
        busy[c] = 1'b1;
        rem[c] = gen_nump;
        return mkh(rndr(2) == 0 ? 0 : 2, c, rndr(32), gen_nump, 0);
      end
    end
    return filler(p);
  endfunction

  // an ERDY or ACK for any context of the port, so that the port sends in
  // every link cycle in which it holds a credit
  function automatic logic [39:0] gen_rotation(int p);
    int start;

    // variant d: credits for granted contexts that run low
    if (rotation_variant == 3) begin
      start = rndr(28);
      for (int k = 0; k < 28; k++) begin
        int c;
        c = rotation_granted[p][(start + k) % 28];
        if (cand_w[c][0][14:10] < 5'd4 && pn[c] == 0) begin
          if (win_on)
            rotation_credit_erdys++;
          return mkh(2, c, rndr(32), 16 + rndr(16), rndr(65536));
        end
      end
    end

    start = rndr(gen_n[p] > 0 ? gen_n[p] : 1);
    for (int k = 0; k < gen_n[p]; k++) begin
      int c;
      c = gen_ctx[p][(start + k) % gen_n[p]];
      if (pn[c] < NPEND - 4)
        return mkh(rndr(100) < 80 ? 2 : 0, c, rndr(32), 16 + rndr(16), rndr(65536));
    end
    return filler(p);
  endfunction

  task automatic gen_stop();
    for (int p = 0; p < 4; p++)
      gen_on[p] = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // tests

  // ------------------------------------------------------------------
  // Operations on the register port run in one process, so that Verilator
  // builds each of them once; the tests call them through these wrappers.

  localparam int OP_REG_WR = 1;
  localparam int OP_REG_RD = 2;
  localparam int OP_EXPECT_REG = 3;
  localparam int OP_CTX_WRITE = 4;
  localparam int OP_CTX_READ = 5;
  localparam int OP_CHECK_CTX = 6;
  localparam int OP_WAIT_QUIET = 7;
  localparam int OP_CHECK_REST = 8;
  localparam int OP_WAIT_MQ = 9;
  localparam int OP_WAIT_LINK = 10;

  int op_go = 0;
  int op_done = 0;
  int op_code = 0;
  int op_a = 0;
  int op_b = 0;
  logic [47:0] op_w = '0;
  logic [47:0] op_m = '0;
  logic [31:0] op_d = '0;
  string op_s = "";

  task automatic op_run(int code);
    op_code = code;
    op_go++;
    wait (op_done == op_go);
  endtask

  initial begin : operations
    forever begin
      wait (op_go != op_done);
      case (op_code)
        OP_REG_WR: x_reg_wr(12'(op_a), op_d);
        OP_REG_RD: x_reg_rd(12'(op_a), op_d);
        OP_EXPECT_REG: x_expect_reg(12'(op_a), op_w[31:0], op_d, op_s);
        OP_CTX_WRITE: x_ctx_write(op_a, op_w);
        OP_CTX_READ: x_ctx_read(op_a, op_w);
        OP_CHECK_CTX: x_check_ctx(op_a, op_m, op_s, op_w);
        OP_WAIT_QUIET: x_wait_quiet(op_a, op_b);
        OP_CHECK_REST: x_check_rest(op_s, op_a != 0);
        OP_WAIT_MQ: x_wait_mq_empty();
        OP_WAIT_LINK: x_wait_link_drained(op_a);
        default: ;
      endcase
      op_done = op_go;
    end
  end

  task automatic reg_wr(logic [11:0] addr, logic [31:0] data);
    op_a = int'(addr);
    op_d = data;
    op_run(OP_REG_WR);
  endtask

  task automatic reg_rd(logic [11:0] addr, output logic [31:0] data);
    op_a = int'(addr);
    op_run(OP_REG_RD);
    data = op_d;
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    op_a = int'(addr);
    op_w = {16'h0, mask};
    op_d = value;
    op_s = what;
    op_run(OP_EXPECT_REG);
  endtask

  task automatic ctx_write(int ctx, logic [47:0] w);
    op_a = ctx;
    op_w = w;
    op_run(OP_CTX_WRITE);
  endtask

  task automatic ctx_read(int ctx, output logic [47:0] w);
    op_a = ctx;
    op_run(OP_CTX_READ);
    w = op_w;
  endtask

  task automatic check_ctx(int ctx, logic [47:0] mask, string what, output logic [47:0] w);
    op_a = ctx;
    op_m = mask;
    op_s = what;
    op_run(OP_CHECK_CTX);
    w = op_w;
  endtask

  task automatic wait_quiet(int n, int limit = 20000);
    op_a = n;
    op_b = limit;
    op_run(OP_WAIT_QUIET);
  endtask

  task automatic check_rest(string what, bit counters = 1'b0);
    op_s = what;
    op_a = counters;
    op_run(OP_CHECK_REST);
  endtask

  task automatic wait_mq_empty();
    op_run(OP_WAIT_MQ);
  endtask

  task automatic wait_link_drained(int limit = 5000);
    op_a = limit;
    op_run(OP_WAIT_LINK);
  endtask

  // contexts of a traffic set: n slots from slot0, dci from dci0 on, with a
  // control endpoint at dci 1
  task automatic setup_set(int p, int slot0, int nslots, int dci0, int ndci, int mb_max, int park_pct);
    for (int s = 0; s < nslots; s++)
      for (int d = 0; d < ndci; d++) begin
        int ctx;
        int dci;
        int st;
        dci = dci0 + d;
        ctx = ctx_of(slot0 + s, dci);
        st = rndr(100) < park_pct ? S_PARK : S_READY;
        ctx_write(ctx, mkw(st, p, dci == 1, rndr(mb_max + 1), 0, rndr(65536), 1, 0));
        gen_ctx[p][gen_n[p]] = ctx;
        gen_n[p]++;
      end
  endtask

  task automatic setup_idle(int p, int slot, int dci);
    int ctx;
    ctx = ctx_of(slot, dci);
    ctx_write(ctx, mkw(S_IDLE, p, 0, rndr(16), 0, rndr(65536), rndr(2), rndr(32)));
    gen_idle[p][gen_idle_n[p]] = ctx;
    gen_idle_n[p]++;
  endtask

  task automatic check_known(string what);
    logic [47:0] w;
    foreach (known_list[i])
      check_ctx(known_list[i], CMP_MASK, what, w);
  endtask

  task automatic check_some(string what, int n);
    logic [47:0] w;
    for (int i = 0; i < n && known_list.size() > 0; i++)
      check_ctx(known_list[rndr(known_list.size())], CMP_MASK, what, w);
  endtask

  task automatic start_window();
    win_bursts = 0;
    win_credits = 0;
    win_doorbells = 0;
    win_cycles = 0;
    win_held = 0;
    win_max_flight = 0;
    win_min_host = 1000;
    win_fifo_low = 0;
    for (int p = 0; p < 4; p++)
      win_port[p] = port_bursts[p];
    @(posedge core_clk);
    win_on = 1'b1;
    win_first = cyc;
  endtask

  task automatic stop_window();
    @(posedge core_clk);
    win_on = 1'b0;
    for (int p = 0; p < 4; p++)
      win_port[p] = port_bursts[p] - win_port[p];
    $display("window: cycles %0d to %0d", win_first, cyc - 1);
    $display("window: %0d cycles, link credits held %0.2f per port on average, %0d port-cycles with an empty FIFO, at most %0d bursts in flight on a port, host credits down to %0d",
             win_cycles, real'(win_held) / real'(4 * win_cycles), win_fifo_low, win_max_flight, win_min_host);
  endtask

  // ---------------------------------------------------------------- workload

  task automatic t_workload();
    real event_rate;
    real burst_rate;
    real rotation_event;
    real rotation_burst;
    watchdog = 16000;
    for (int p = 0; p < 4; p++) begin
      setup_set(p, 8 * p, 8, 1, 4, 3, 25);
      for (int k = 0; k < 6; k++)
        setup_idle(p, 8 * p + k, 9 + k);
      host_return(p, 255);
    end
    wait_mq_empty();
    te_on = 1'b1;
    te_lat_min = 12;
    te_lat_max = 40;
    te_fixed_status = 1'b1;
    te_status = 0;
    auto_host = 1'b1;
    auto_host_floor = 160;
    gen_mode = 1;
    for (int p = 0; p < 4; p++)
      gen_on[p] = 1'b1;

    wait_cycles(400);
    start_window();
    wait_cycles(2100);
    stop_window();
    event_rate = 100.0 * real'(win_credits + win_doorbells) / real'(win_cycles);
    burst_rate = 100.0 * real'(win_bursts) / real'(win_cycles);
    $display("workload window of %0d cycles: %0d credits returned, %0d bursts (ports %0d %0d %0d %0d), %0d fillers",
             win_cycles, win_credits, win_bursts, win_port[0], win_port[1], win_port[2], win_port[3], gen_fill);
    $display("FIGURE mixed_event_rate_pct %0.2f", event_rate);
    $display("FIGURE mixed_burst_rate_pct %0.2f", burst_rate);
    if (event_rate < 99.0)
      fail($sformatf("mixed traffic: event rate %0.2f%% is below 99%%", event_rate));
    if (burst_rate < 99.0)
      fail($sformatf("mixed traffic: burst rate %0.2f%% is below 99%%", burst_rate));
    for (int p = 0; p < 4; p++)
      if (win_port[p] < win_bursts / 8)
        fail($sformatf("port %0d got only %0d of %0d bursts in the window", p, win_port[p], win_bursts));

    // doorbells, ring-empty completions and bad doorbells mixed in
    te_fixed_status = 1'b0;
    te_re_pct = 30;
    for (int i = 0; i < 400; i++) begin
      if (rndr(100) < 25) begin
        int p;
        p = rndr(4);
        if (rndr(20) == 0)
          dq.push_back({16'(rnd()), 8'(64 + rndr(100)), 8'(rndr(40))});
        else
          doorbell(gen_ctx[p][rndr(gen_n[p])], rndr(65536));
      end
      @(posedge core_clk);
    end
    te_fixed_status = 1'b1;
    te_status = 0;
    wait_cycles(200);
    gen_stop();

    // wake every context that may have lost its work
    foreach (known_list[i])
      if (rndr(2) == 0)
        doorbell(known_list[i], rndr(65536));
    check_rest("workload", 1'b1);
    check_some("workload", 24);

    // Rotation traffic from a fresh core. The transfer engine model stops
    // first, because it would return host credits during the sweep.
    reset_bench_state();
    pulse_core_reset(4);
    expect_reg(A_STATUS, 32'h1, 32'h1, "STATUS before the rotation traffic");
    rotation_phase(rotation_event, rotation_burst);
    $display("FIGURE event_rate_pct %0.2f", rotation_event < event_rate ? rotation_event : event_rate);
    $display("FIGURE burst_rate_pct %0.2f", rotation_burst < burst_rate ? rotation_burst : burst_rate);
  endtask

  // ---------------------------------------------------------------- rotation

  // Every port has two control chains of two and six bulk chains of four,
  // whose contexts take one packet a burst, so every grant rotates its chain
  // and needs a refill. The links send ERDYs and ACKs at their full rate.
  // Variant a places the contexts at random, b puts exactly 14 in every
  // bank, and c sends the headers and doorbells to idle contexts instead, so
  // that no event meets a granted one. Variant d is c with one hot bank,
  // which holds 17 of the granted contexts and 14 of the idle ones, and it
  // sends an ERDY to a granted context whose credits run low, so that the
  // lists stay full. The seed picks a, b or c unless +rotation_variant=a, b,
  // c or d names the variant.

  int rotation_variant = 0;
  bit rotation_taken [NCTX];
  int rotation_backlog = 0;
  int rotation_granted [4][28];
  int rotation_hot = 0;
  int rotation_places = 0;
  int rotation_hot_places = 0;
  int rotation_credit_erdys = 0;

  function automatic int rotation_index(int bank, int avoid = -1);
    int ctx;
    do
      ctx = ctx_of(rndr(64), 1 + rndr(31));
    while (rotation_taken[ctx] || (bank >= 0 && bank_of(ctx) != bank) || bank_of(ctx) == avoid);
    rotation_taken[ctx] = 1'b1;
    return ctx;
  endfunction

  // The hot bank takes each place with the odds of its places left, so it
  // ends with exactly rotation_hot_places of them.
  function automatic int rotation_place();
    int ctx;
    if (rndr(rotation_places) < rotation_hot_places) begin
      ctx = rotation_index(rotation_hot);
      rotation_hot_places--;
    end else begin
      ctx = rotation_index(-1, rotation_hot);
    end
    rotation_places--;
    return ctx;
  endfunction

  task automatic rotation_setup();
    int per_bank [8];
    int target_bank [8];
    string name;
    for (int c = 0; c < NCTX; c++)
      rotation_taken[c] = 1'b0;
    for (int b = 0; b < 8; b++) begin
      per_bank[b] = 0;
      target_bank[b] = 0;
    end
    rotation_credit_erdys = 0;
    if (rotation_variant == 3) begin
      rotation_hot = rndr(8);
      rotation_places = 112;
      rotation_hot_places = 17;
    end

    // 28 contexts a port, every seventh of them control, written while no
    // port has host credits so that the chains fill in append order
    for (int p = 0; p < 4; p++) begin
      int banks [28];
      int n;
      n = 0;
      for (int b = 0; b < 8; b++)
        for (int k = 0; k < (b % 2 == p % 2 ? 4 : 3); k++) begin
          banks[n] = b;
          n++;
        end
      for (int i = 27; i > 0; i--) begin
        int j;
        int b;
        j = rndr(i + 1);
        b = banks[i];
        banks[i] = banks[j];
        banks[j] = b;
      end
      for (int i = 0; i < 28; i++) begin
        int ctx;
        if (rotation_variant == 3)
          ctx = rotation_place();
        else
          ctx = rotation_index(rotation_variant == 1 ? banks[i] : -1);
        ctx_write(ctx, mkw(S_READY, p, i % 7 == 0, 0, 31, rndr(65536), 1, rndr(32)));
        per_bank[bank_of(ctx)]++;
        rotation_granted[p][i] = ctx;
        if (rotation_variant < 2) begin
          gen_ctx[p][gen_n[p]] = ctx;
          gen_n[p]++;
        end
      end
    end

    // idle event targets
    if (rotation_variant == 3) begin
      rotation_places = 64;
      rotation_hot_places = 14;
    end
    if (rotation_variant >= 2)
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 16; i++) begin
          int ctx;
          if (rotation_variant == 3)
            ctx = rotation_place();
          else
            ctx = rotation_index(-1);
          ctx_write(ctx, mkw(S_IDLE, p, rndr(2), rndr(16), rndr(32), rndr(65536), rndr(2), rndr(32)));
          target_bank[bank_of(ctx)]++;
          gen_ctx[p][gen_n[p]] = ctx;
          gen_n[p]++;
        end

    name = rotation_variant == 0 ? "a" : (rotation_variant == 1 ? "b" : (rotation_variant == 2 ? "c" : "d"));
    $display("rotation variant %s: granted contexts per bank %0d %0d %0d %0d %0d %0d %0d %0d", name, per_bank[0],
             per_bank[1], per_bank[2], per_bank[3], per_bank[4], per_bank[5], per_bank[6], per_bank[7]);
    if (rotation_variant == 1)
      for (int b = 0; b < 8; b++)
        if (per_bank[b] != 14)
          fail($sformatf("bench: %0d rotation contexts in bank %0d, not 14", per_bank[b], b));
    if (rotation_variant == 3) begin
      $display("rotation variant d: event targets per bank %0d %0d %0d %0d %0d %0d %0d %0d", target_bank[0],
               target_bank[1], target_bank[2], target_bank[3], target_bank[4], target_bank[5], target_bank[6],
               target_bank[7]);
      $display("rotation variant d: hot bank %0d", rotation_hot);
      if (per_bank[rotation_hot] != 17 || target_bank[rotation_hot] != 14)
        fail($sformatf("bench: hot bank %0d holds %0d granted contexts and %0d event targets, not 17 and 14",
                       rotation_hot, per_bank[rotation_hot], target_bank[rotation_hot]));
    end
  endtask

  // cycles with a doorbell in about one in fifty
  task automatic rotation_cycles(int n);
    repeat (n) begin
      if (rndr(100) < 2) begin
        int p;
        int ctx;
        p = rndr(4);
        ctx = gen_ctx[p][rndr(gen_n[p])];
        if (pn[ctx] < NPEND - 4)
          doorbell(ctx, rndr(65536));
      end
      if (win_on && te_count > rotation_backlog)
        rotation_backlog = te_count;
      @(posedge core_clk);
    end
  endtask

  task automatic rotation_phase(output real event_rate, output real burst_rate);
    watchdog = cyc + 16000;
    for (int p = 0; p < 4; p++)
      expect_reg(A_HOST + 12'(4 * p), 32'hFF, 32'h0, "HOST_CREDITS before the rotation traffic");
    rotation_setup();

    // the transfer engine keeps every port in host credits and tags
    te_on = 1'b1;
    te_lat_min = 4;
    te_lat_max = 4;
    te_fixed_status = 1'b1;
    te_status = 0;
    te_spread = 1'b1;
    ready_mode = 1;
    for (int p = 0; p < 4; p++)
      host_return(p, 255);
    while (mq.size() > 0)
      @(posedge core_clk);
    auto_host = 1'b1;
    auto_host_floor = 40;
    gen_mode = 3;
    for (int p = 0; p < 4; p++)
      gen_on[p] = 1'b1;

    rotation_cycles(400);
    rotation_backlog = 0;
    start_window();
    rotation_cycles(2500);
    stop_window();
    event_rate = 100.0 * real'(win_credits + win_doorbells) / real'(win_cycles);
    burst_rate = 100.0 * real'(win_bursts) / real'(win_cycles);
    $display("rotation window of %0d cycles: %0d credits returned, %0d doorbells, %0d bursts (ports %0d %0d %0d %0d), at most %0d completions waiting",
             win_cycles, win_credits, win_doorbells, win_bursts, win_port[0], win_port[1], win_port[2],
             win_port[3], rotation_backlog);
    if (rotation_variant == 3)
      $display("rotation variant d: %0d ERDYs to granted contexts with credits under 4 in the window",
               rotation_credit_erdys);
    $display("FIGURE rotation_event_rate_pct %0.2f", event_rate);
    $display("FIGURE rotation_burst_rate_pct %0.2f", burst_rate);
    if (event_rate < 99.0)
      fail($sformatf("rotation traffic: event rate %0.2f%% is below 99%%", event_rate));
    if (burst_rate < 99.0)
      fail($sformatf("rotation traffic: burst rate %0.2f%% is below 99%%", burst_rate));
    if (win_min_host <= 0 || win_max_flight > 60)
      fail($sformatf("rotation traffic: a port came near the end of its host credits or tags (host credits down to %0d, %0d bursts in flight)",
                     win_min_host, win_max_flight));
    for (int p = 0; p < 4; p++)
      if (win_port[p] < win_bursts / 8)
        fail($sformatf("rotation traffic: port %0d got only %0d of %0d bursts in the window", p, win_port[p],
                       win_bursts));

    // the granted contexts run out of credits and leave their chains
    gen_stop();
    check_rest("rotation", 1'b1);
    check_known("rotation");
  endtask

  task automatic t_rotation();
    real event_rate;
    real burst_rate;
    rotation_phase(event_rate, burst_rate);
  endtask

  // ---------------------------------------------------------------- streams

  task automatic stream_phase(string what, int ports, int p0, int p1);
    real rate;
    gen_mode = 2;
    gen_nump = 31;
    gen_on[p0] = 1'b1;
    if (ports == 2)
      gen_on[p1] = 1'b1;
    wait_cycles(150);
    b2b_same_port = 0;
    b2b_diff_ctx = 0;
    start_window();
    wait_cycles(400);
    stop_window();
    rate = 100.0 * real'(win_bursts) / real'(win_cycles);
    $display("%s: %0d bursts in %0d cycles (ports %0d %0d %0d %0d), %0d back to back on one port, %0d of them from another context",
             what, win_bursts, win_cycles, win_port[0], win_port[1], win_port[2], win_port[3], b2b_same_port,
             b2b_diff_ctx);
    if (rate < 99.0)
      fail($sformatf("%s: burst rate %0.2f%% is below 99%%", what, rate));
    if (ports == 1 && b2b_diff_ctx < win_cycles * 9 / 10)
      fail($sformatf("%s: only %0d grants of one port in consecutive cycles from different contexts", what,
                     b2b_diff_ctx));
    if (ports == 2)
      for (int k = 0; k < 2; k++) begin
        int p;
        p = k == 0 ? p0 : p1;
        if (win_port[p] * 100 < win_bursts * 40 || win_port[p] * 100 > win_bursts * 60)
          fail($sformatf("%s: port %0d got %0d of %0d bursts, outside 40%% to 60%%", what, p, win_port[p],
                         win_bursts));
      end
    gen_stop();
    check_rest(what, 1'b1);
  endtask

  task automatic stream_setup();
    for (int p = 0; p < 4; p++)
      host_return(p, 255);
    te_on = 1'b1;
    te_lat_min = 6;
    te_lat_max = 16;
    te_fixed_status = 1'b1;
    te_status = 0;
    auto_host = 1'b1;
    auto_host_floor = 200;
  endtask

  task automatic t_stream_one();
    logic [47:0] w;
    watchdog = 8000;
    stream_setup();
    setup_set(1, 16, 8, 1, 3, 0, 0);
    wait_mq_empty();
    stream_phase("one port", 1, 1, 1);

    // ACKs and doorbells on contexts that are being granted
    gen_on[1] = 1'b1;
    for (int i = 0; i < 400; i++) begin
      int ctx;
      ctx = gen_ctx[1][rndr(gen_n[1])];
      if (rndr(100) < 25 && busy[ctx] && pn[ctx] < 3 && lq_size(1) < 2)
        send_hdr(1, mkh(0, ctx, rndr(32), 4 + rndr(28), 0));
      else if (rndr(100) < 12 && pn[ctx] < 3)
        doorbell(ctx, rndr(65536));
      @(posedge core_clk);
    end
    gen_stop();
    check_rest("events on granted heads", 1'b1);
    check_some("one port", 12);
  endtask

  task automatic t_stream_two();
    watchdog = 8000;
    stream_setup();
    setup_set(0, 0, 8, 5, 3, 0, 0);
    setup_set(3, 40, 8, 5, 3, 0, 0);
    wait_mq_empty();
    stream_phase("two ports", 2, 0, 3);
    check_some("two ports", 12);
  endtask

  // ---------------------------------------------------------------- latency

  task automatic t_latency();
    int lat_ctxs [$];
    int worst;
    int count;
    logic [47:0] w;
    watchdog = 14000;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 4; k++) begin
        int ctx;
        ctx = ctx_of(10 + 4 * p + k, k == 0 ? 1 : 2 + 3 * k);
        ctx_write(ctx, mkw(S_PARK, p, k == 0, k, 0, rndr(65536), 1, rndr(32)));
        lat_ctxs.push_back(ctx);
      end
      setup_idle(p, 30 + p, 3);
      host_return(p, 255);
    end
    te_on = 1'b1;
    te_lat_min = 10;
    te_lat_max = 20;
    te_fixed_status = 1'b1;
    te_status = 0;
    wait_mq_empty();
    wait_quiet(20);

    // uncontended ERDYs
    worst = -1;
    count = 0;
    for (int round = 0; round < 2; round++)
      foreach (lat_ctxs[i]) begin
        int ctx;
        int p;
        int t;
        ctx = lat_ctxs[i];
        p = int'(cand_w[ctx][0][4:3]);
        lat_ctx = ctx;
        lat_wcyc = -1;
        lat_result = -1;
        send_hdr(p, mkh(2, ctx, 0, 1 + rndr(int'(cand_w[ctx][0][9:6]) + 1), rndr(65536)), 0, 1);
        t = cyc;
        while (lat_result < 0 && cyc - t < 80)
          @(posedge core_clk);
        if (lat_result < 0) begin
          fail($sformatf("no burst for context %0d within 80 cycles of its ERDY", ctx));
        end else begin
          count++;
          if (lat_result > worst)
            worst = lat_result;
        end
        lat_ctx = -1;
        wait_quiet(20);
        send_hdr(p, mkh(1, ctx, 0, 0, 0));
        wait_quiet(20);
      end
    $display("uncontended ERDY latency over %0d ERDYs: worst %0d cycles", count, worst);
    $display("FIGURE erdy_latency_cycles %0d", worst);
    if (worst > 10)
      fail($sformatf("ERDY latency %0d cycles is above 10", worst));
    if (worst < 2)
      fail($sformatf("ERDY latency %0d cycles is below what the crossing allows", worst));

    // events on an idle context give no burst
    for (int p = 0; p < 4; p++) begin
      send_hdr(p, mkh(2, gen_idle[p][0], 0, 9, 0));
      send_hdr(p, mkh(0, gen_idle[p][0], 7, 12, 0));
    end
    check_rest("latency", 1'b1);
    foreach (lat_ctxs[i])
      check_ctx(lat_ctxs[i], CMP_MASK, "latency", w);

  endtask

  // ---------------------------------------------------------------- parking and revival

  // Chains of three on every list of every port, built while no port has a
  // host credit, so that each third append links through a tail that is
  // neither the resident head nor a refill. The slots run from 40 to 47, so
  // the tails differ in each low slot bit and so in their banks. Each member
  // then has credits for exactly one burst and leaves its chain when granted.
  task automatic long_chains();
    int members [8][18];
    int size [8];
    int chains [8];
    int place [NCTX];
    int round_last [8][3];
    int round_first [8][3];
    int base [NCTX];
    int packets;
    int m;

    watchdog = cyc + 4000;
    packets = 2;
    m = 0;
    for (int l = 0; l < 8; l++) begin
      size[l] = l % 2 == 0 ? 6 : 18;
      chains[l] = l % 2 == 0 ? 2 : 6;
      for (int i = 0; i < size[l]; i++) begin
        members[l][i] = ctx_of(40 + m % 8, 1 + m / 8);
        base[members[l][i]] = burst_len[members[l][i]];
        ctx_write(members[l][i], mkw(S_READY, l / 2, l % 2 == 0, 15, 0, 16'h6000 + m, 1, 0));
        m++;
      end
    end
    wait_mq_empty();

    // appends in list order, port by port
    order_ctx.delete();
    order_cyc.delete();
    order_on = 1'b1;
    for (int i = 0; i < 18; i++)
      for (int l = 0; l < 8; l++)
        if (i < size[l])
          send_hdr(l / 2, mkh(0, members[l][i], 0, packets, 0));
    wait_quiet(20);
    if (order_ctx.size() != 0)
      fail($sformatf("long chains: %0d bursts with no host credit", order_ctx.size()));

    // one burst each
    for (int p = 0; p < 4; p++)
      host_return(p, 100);
    check_rest("long chains", 1'b1);
    order_on = 1'b0;
    for (int c = 0; c < NCTX; c++)
      place[c] = -1;
    foreach (order_ctx[i]) begin
      if (place[order_ctx[i]] >= 0)
        fail($sformatf("long chains: context %0d granted again in cycle %0d", order_ctx[i], order_cyc[i]));
      place[order_ctx[i]] = i;
    end
    for (int l = 0; l < 8; l++) begin
      for (int r = 0; r < 3; r++) begin
        round_first[l][r] = NEVER;
        round_last[l][r] = -1;
      end
      for (int i = 0; i < size[l]; i++) begin
        int r;
        int at;
        r = i / chains[l];
        at = place[members[l][i]];
        if (at < 0) begin
          fail($sformatf("long chains: context %0d of list %0d (append %0d) got no burst", members[l][i], l, i));
          continue;
        end
        if (burst_len[members[l][i]] - base[members[l][i]] != packets)
          fail($sformatf("long chains: context %0d got %0d packets, expected %0d", members[l][i],
                         burst_len[members[l][i]] - base[members[l][i]], packets));
        if (at < round_first[l][r])
          round_first[l][r] = at;
        if (at > round_last[l][r])
          round_last[l][r] = at;

        // a chain serves its members in append order
        if (i >= chains[l] && place[members[l][i - chains[l]]] > at)
          fail($sformatf("long chains: context %0d (append %0d) granted before context %0d (append %0d) of its chain",
                         members[l][i], i, members[l][i - chains[l]], i - chains[l]));
      end

      // the chains of a list take turns
      for (int r = 1; r < 3; r++)
        if (round_first[l][r] < round_last[l][r - 1])
          fail($sformatf("long chains: list %0d starts round %0d (grant %0d) before round %0d ends (grant %0d)", l,
                         r, round_first[l][r], r - 1, round_last[l][r - 1]));
    end
    $display("long chains: %0d bursts on %0d contexts in chains of three", order_ctx.size(), m);
  endtask

  task automatic t_park_revive();
    int lat_ctxs [$];
    logic [47:0] w;
    long_chains();
    watchdog = 14000;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 4; k++) begin
        int ctx;
        ctx = ctx_of(10 + 4 * p + k, k == 0 ? 1 : 2 + 3 * k);
        ctx_write(ctx, mkw(S_PARK, p, k == 0, k, 0, rndr(65536), 1, rndr(32)));
        lat_ctxs.push_back(ctx);
      end
      host_return(p, 255);
    end
    te_on = 1'b1;
    te_lat_min = 10;
    te_lat_max = 20;
    te_fixed_status = 1'b1;
    te_status = 0;
    auto_host = 1'b1;
    auto_host_floor = 150;
    wait_mq_empty();

    // parking and revival with streams in flight
    // parking and revival with streams in flight
    foreach (lat_ctxs[i])
      send_hdr(int'(cand_w[lat_ctxs[i]][0][4:3]), mkh(2, lat_ctxs[i], 0, 24, 0), rndr(3));
    wait_cycles(40);
    foreach (lat_ctxs[i])
      if (i % 2 == 0)
        send_hdr(int'(cand_w[lat_ctxs[i]][0][4:3]), mkh(1, lat_ctxs[i], 0, 0, 0));
    check_rest("parking", 1'b1);
    foreach (lat_ctxs[i])
      check_ctx(lat_ctxs[i], CMP_MASK, "parking", w);

    // ACK on a parked context sets credits and keeps it parked
    foreach (lat_ctxs[i])
      if (i % 2 == 0)
        send_hdr(int'(cand_w[lat_ctxs[i]][0][4:3]), mkh(0, lat_ctxs[i], rndr(32), 5, 0));
    check_rest("parked ACK", 1'b1);
    foreach (lat_ctxs[i])
      check_ctx(lat_ctxs[i], CMP_MASK, "parked ACK", w);

    // revival
    foreach (lat_ctxs[i])
      if (i % 2 == 0)
        send_hdr(int'(cand_w[lat_ctxs[i]][0][4:3]), mkh(2, lat_ctxs[i], 0, 6, 0));
    check_rest("revival", 1'b1);
    foreach (lat_ctxs[i])
      check_ctx(lat_ctxs[i], CMP_MASK, "revival", w);

    // random parking and revival under traffic
    for (int i = 0; i < 500; i++) begin
      if (rndr(100) < 30) begin
        int ctx;
        int p;
        int r;
        ctx = lat_ctxs[rndr(lat_ctxs.size())];
        p = int'(cand_w[ctx][0][4:3]);
        r = rndr(100);
        if (pn[ctx] < 4 && lq_size(p) < 4) begin
          if (r < 30)
            send_hdr(p, mkh(1, ctx, 0, 0, 0));
          else if (r < 70)
            send_hdr(p, mkh(2, ctx, 0, 1 + rndr(20), 0));
          else
            send_hdr(p, mkh(0, ctx, rndr(32), rndr(24), 0));
        end
      end
      if (rndr(100) < 3) begin
        int ctx;
        ctx = lat_ctxs[rndr(lat_ctxs.size())];
        if (pn[ctx] < 4)
          doorbell(ctx, rndr(65536));
      end
      @(posedge core_clk);
    end
    check_rest("random parking", 1'b1);
    foreach (lat_ctxs[i])
      check_ctx(lat_ctxs[i], CMP_MASK, "random parking", w);
  endtask

  // ---------------------------------------------------------------- hot bank

  // spend a port's host credits on one context
  task automatic drain_host(int p, int sink);
    int left;
    left = hret_total[p] - host_used[p];
    while (left > 0) begin
      send_hdr(p, mkh(0, sink, 0, left > 31 ? 31 : left, 0));
      wait_quiet(20);
      left = hret_total[p] - host_used[p];
    end
  endtask

  task automatic t_hotbank();
    int hot [4][$];
    int fill0 [$];
    logic [47:0] w;
    watchdog = 16000;

    // bank 3 contexts on every port, with work clear and no host credits
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 6; k++) begin
        int slot;
        int dci;
        int ctx;
        int st;
        slot = 8 * p + k + (p == 0 ? 0 : 0);
        dci = ((slot & 7) ^ 3) | (8 * (1 + rndr(3)));
        ctx = ctx_of(slot, dci);
        if (bank_of(ctx) != 3)
          fail("bench: hot context outside bank 3");
        st = k < 3 ? S_READY : (k < 5 ? S_PARK : S_IDLE);
        ctx_write(ctx, mkw(st, p, k == 0, rndr(4), 0, rndr(65536), 0, rndr(32)));
        hot[p].push_back(ctx);
      end
    // port 0 fillers in other banks
    for (int k = 0; k < 6; k++) begin
      int ctx;
      ctx = ctx_of(48 + k, 1 + k);
      if (bank_of(ctx) == 3)
        ctx = ctx_of(48 + k, 9 + k);
      ctx_write(ctx, mkw(S_IDLE, 0, 0, 0, 0, 0, 0, 0));
      fill0.push_back(ctx);
    end

    // back-to-back events on one bank from four ports and the doorbells
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < 4; p++) begin
        int last;
        last = hot[p][0];
        for (int i = 0; i < 16; i++) begin
          int ctx;
          int r;
          ctx = rndr(2) == 0 ? last : hot[p][rndr(6)];
          if (pn[ctx] >= 5)
            ctx = hot[p][rndr(6)];
          if (pn[ctx] >= 5)
            continue;
          r = rndr(3);
          send_hdr(p, mkh(r, ctx, rndr(32), rndr(32), rndr(65536)));
          last = ctx;
        end
      end
      for (int i = 0; i < 8; i++) begin
        int ctx;
        ctx = hot[rndr(4)][rndr(6)];
        if (pn[ctx] < 6)
          doorbell(ctx, rndr(65536));
      end
      wait_quiet(40);
      for (int p = 0; p < 4; p++)
        foreach (hot[p][i])
          check_ctx(hot[p][i], CMP_MASK, $sformatf("hot bank round %0d", round), w);
    end

    // a write that drains between a later event's read and its modify
    for (int gap = 0; gap < 6; gap++) begin
      int x;
      x = ctx_of(6 + gap % 2, gap % 2 == 0 ? 13 : 12);
      ctx_write(x, mkw(S_PARK, 0, 0, 2, 0, 16'h1234, 0, 0));
      send_hdr(0, mkh(0, x, 5 + gap, 3, 0));
      for (int k = 0; k < gap; k++)
        send_hdr(0, mkh(0, fill0[k], k, k, 0));
      send_hdr(0, mkh(2, x, 0, 5, 0));
      for (int k = 0; k < gap; k++)
        send_hdr(0, mkh(0, fill0[5 - k], k, k, 0));
      send_hdr(0, mkh(1, x, 0, 0, 0));
      for (int k = 0; k < gap; k++)
        send_hdr(0, mkh(0, fill0[k], k, k, 0));
      send_hdr(0, mkh(0, x, 20 + gap, 2, 0));
      // the other ports keep the bank busy
      for (int p = 1; p < 4; p++)
        for (int i = 0; i < 4; i++)
          send_hdr(p, mkh(0, hot[p][5], rndr(32), rndr(32), 0));
      wait_quiet(30);
      check_ctx(x, CMP_MASK, $sformatf("drain gap %0d", gap), w);
      if (w[1:0] != 2'(S_PARK) || w[14:10] != 5'd2 || w[47:43] != 5'(20 + gap))
        fail($sformatf("drain gap %0d: context %0d ends as %s", gap, x, wstr(w)));
    end

    // the same contexts now scheduled: grants and refills in the hot bank
    for (int p = 0; p < 4; p++)
      foreach (hot[p][i])
        doorbell(hot[p][i], rndr(65536));
    wait_quiet(30);
    for (int p = 0; p < 4; p++)
      host_return(p, 255);
    te_on = 1'b1;
    te_fixed_status = 1'b1;
    te_status = 0;
    for (int round = 0; round < 3; round++) begin
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 12; i++) begin
          int ctx;
          ctx = hot[p][rndr(5)];
          if (pn[ctx] < 4)
            send_hdr(p, mkh(rndr(3), ctx, rndr(32), rndr(32), 0));
        end
      wait_cycles(60);
    end
    check_rest("hot bank scheduled", 1'b1);
    for (int p = 0; p < 4; p++)
      foreach (hot[p][i])
        check_ctx(hot[p][i], CMP_MASK, "hot bank scheduled", w);

    // Port 2 lists sixteen contexts in bank 3 while ports 0, 1 and 3 keep
    // slot A on bank 3, so most refills lose their bank and wait. Port 2 runs
    // out of host credits first, so that every chain is filled before the
    // first grant.
    begin
      int members [$];
      int idle3 [4][$];
      int sink;
      int first_burst;
      int last_burst;
      int count;
      real rate;
      sink = ctx_of(60, 21);
      ctx_write(sink, mkw(S_READY, 2, 0, 15, 0, 16'h3F00, 1, 0));
      for (int i = 0; i < 16; i++) begin
        int slot;
        int ctx;
        slot = 32 + i;
        ctx = ctx_of(slot, ((slot & 7) ^ 3) | (8 * (1 + i % 3)));
        ctx_write(ctx, mkw(S_READY, 2, i < 4, i < 4 ? 1 : 0, 0, 16'h3000 + i, 1, 0));
        members.push_back(ctx);
      end
      for (int p = 0; p < 4; p++) begin
        if (p == 2)
          continue;
        for (int k = 0; k < 3; k++) begin
          int slot;
          int ctx;
          slot = 16 + 3 * p + k;
          ctx = ctx_of(slot, ((slot & 7) ^ 3) | 16);
          ctx_write(ctx, mkw(S_IDLE, p, 0, 0, 0, 0, 0, 0));
          idle3[p].push_back(ctx);
        end
      end
      te_on = 1'b1;
      te_lat_min = 10;
      te_lat_max = 30;
      auto_host_floor = 200;
      for (int round = 0; round < 2; round++) begin
        auto_host = 1'b0;
        drain_host(2, sink);
        foreach (members[i])
          send_hdr(2, mkh(0, members[i], 4 * i, 8 + round * 4, 0));
        wait_quiet(20);
        for (int p = 0; p < 4; p++)
          if (p != 2)
            for (int i = 0; i < 36; i++)
              send_hdr(p, mkh(0, idle3[p][i % 3], rndr(32), rndr(32), 0));
        wait_cycles(16);
        host_return(2, 64);
        auto_host = 1'b1;
        check_rest($sformatf("refills against a hot bank, round %0d", round), 1'b1);
        foreach (members[i])
          check_ctx(members[i], CMP_MASK, "refills against a hot bank", w);
      end

      // Twelve bulk contexts in bank 1 alone: each grant writes back a head
      // and reads the next one in that bank.
      auto_host = 1'b0;
      drain_host(2, sink);
      for (int i = 0; i < 12; i++) begin
        int slot;
        int ctx;
        slot = 32 + i;
        ctx = ctx_of(slot, ((slot & 7) ^ 1) | (8 * (1 + i % 3)));
        ctx_write(ctx, mkw(S_READY, 2, 0, 0, 0, 16'h3100 + i, 1, 0));
        send_hdr(2, mkh(0, ctx, 0, 31, 0));
      end
      wait_quiet(20);
      count = bursts_total;
      host_return(2, 64);
      auto_host = 1'b1;
      while (bursts_total == count)
        @(posedge core_clk);
      first_burst = cyc;
      count = bursts_total;
      while (bursts_total < count + 12 * 31 - 1 && cyc - first_burst < 3000)
        @(posedge core_clk);
      last_burst = cyc;
      rate = 100.0 * real'(bursts_total - count + 1) / real'(last_burst - first_burst + 1);
      $display("bulk list in one bank: %0d bursts in %0d cycles, %0.1f%%", bursts_total - count + 1,
               last_burst - first_burst + 1, rate);
      if (bursts_total - count + 1 != 12 * 31)
        fail($sformatf("bulk list in one bank: %0d of %0d bursts in 3000 cycles", bursts_total - count + 1, 12 * 31));
      else if (rate < 48.0)
        fail($sformatf("bulk list in one bank: burst rate %0.1f%% is below 48%%", rate));
      check_rest("a bulk list in one bank", 1'b1);
      auto_host = 1'b0;
    end

    refill_order();
    control_turns();
    lone_refill();
    queued_write_refill();
  endtask

  // ---------------------------------------------------------------- refill order and chain turns

  // A refill issued in its chain's S2 cycle lets the chain be granted 5
  // cycles later. S1 serves two ports and six bulk chains round-robin, which
  // adds at most 12, and the rest covers freezes. A longer gap means that the
  // chain's refill waited.
  localparam int FRESH_GAP = 24;

  // Twelve bulk contexts on each of ports 0 and 3, all in bank 3, while ports
  // 1 and 2 keep slot A on banks 3 and 5, so that most refills wait. Twelve
  // appends to an empty list put contexts i and i + 6 in one chain, whatever
  // the list's pointer was. Port 0 also has two control contexts in each of
  // its control chains, in the same bank.
  task automatic refill_order();
    int members [2][12];
    int control [4];
    int hammer [2][6];
    int grants [12][64];
    int count [12];
    int waits;
    int worst;
    logic [47:0] w;

    watchdog = cyc + 8000;

    for (int j = 0; j < 2; j++)
      for (int i = 0; i < 12; i++) begin
        int slot;
        slot = 12 * j + i;
        slot = slot + (slot + 4) / 7;
        members[j][i] = ctx_of(slot, (slot & 7) ^ 3);
        if (bank_of(members[j][i]) != 3 || (slot & 7) == 3)
          fail("bench: refill-order context outside bank 3");
        ctx_write(members[j][i], mkw(S_READY, 3 * j, 0, 0, 0, 16'h5000 + 16 * j + i, 1, 0));
      end
    for (int k = 0; k < 4; k++) begin
      control[k] = ctx_of(28 + k, (4 + k) ^ 3);
      ctx_write(control[k], mkw(S_READY, 0, 1, 0, 0, 16'h5C00 + k, 1, 0));
    end
    for (int j = 0; j < 2; j++)
      for (int k = 0; k < 6; k++) begin
        int slot;
        int dci;
        slot = 32 + 6 * j + k;
        dci = (slot & 7) ^ (k % 2 == 0 ? 3 : 5);
        hammer[j][k] = ctx_of(slot, dci == 0 ? 8 : dci);
        ctx_write(hammer[j][k], mkw(S_IDLE, 1 + j, 0, 0, 0, 0, 0, 0));
      end
    begin
      int sink [2];
      sink[0] = ctx_of(61, 22);
      sink[1] = ctx_of(62, 22);
      for (int j = 0; j < 2; j++) begin
        ctx_write(sink[j], mkw(S_READY, 3 * j, 0, 15, 0, 16'h3F10 + j, 1, 0));
        drain_host(3 * j, sink[j]);
      end
    end

    // chains filled before the first grant
    for (int j = 0; j < 2; j++)
      for (int i = 0; i < 12; i++)
        send_hdr(3 * j, mkh(0, members[j][i], 0, 31, 0));
    for (int k = 0; k < 4; k++)
      send_hdr(0, mkh(0, control[k], 0, 31, 0));
    wait_quiet(20);
    for (int j = 0; j < 2; j++)
      for (int i = 0; i < 200; i++)
        send_hdr(1 + j, mkh(0, hammer[j][rndr(6)], rndr(32), rndr(32), 0));
    wait_cycles(40);
    te_on = 1'b1;
    te_lat_min = 10;
    te_lat_max = 30;
    auto_host_floor = 200;
    order_ctx.delete();
    order_cyc.delete();
    order_on = 1'b1;
    auto_host = 1'b1;
    check_rest("refill order", 1'b1);
    order_on = 1'b0;
    auto_host = 1'b0;
    for (int c = 0; c < 12; c++)
      count[c] = 0;
    foreach (order_ctx[i])
      for (int j = 0; j < 2; j++)
        for (int k = 0; k < 12; k++)
          if (order_ctx[i] == members[j][k] && count[6 * j + k % 6] < 64) begin
            grants[6 * j + k % 6][count[6 * j + k % 6]] = order_cyc[i];
            count[6 * j + k % 6]++;
          end
    for (int c = 0; c < 12; c++)
      if (count[c] != 62)
        fail($sformatf("refill order: the chain of context %0d got %0d grants, expected 62", members[c / 6][c % 6],
                       count[c]));

    // While chain x waits for its refill, no other chain is retried twice.
    // A retry of chain y shows as a grant more than FRESH_GAP cycles after
    // y's previous one, and it lies inside x's wait when y's previous grant
    // follows x's and y's grant precedes x's next by more than FRESH_GAP - 5.
    waits = 0;
    worst = 0;
    for (int x = 0; x < 12; x++)
      for (int a = 0; a + 1 < count[x]; a++) begin
        int from;
        int to;
        from = grants[x][a];
        to = grants[x][a + 1];
        if (to - from <= FRESH_GAP)
          continue;
        waits++;
        for (int y = 0; y < 12; y++) begin
          int retries;
          if (y == x)
            continue;
          retries = 0;
          for (int b = 0; b + 1 < count[y]; b++)
            if (grants[y][b] > from && grants[y][b + 1] - grants[y][b] > FRESH_GAP &&
                grants[y][b + 1] < to - (FRESH_GAP - 5))
              retries++;
          if (retries > worst)
            worst = retries;
          if (retries >= 2)
            fail($sformatf("refill order: the chain of context %0d retried %0d times while the chain of context %0d waited from cycle %0d to %0d",
                           members[y / 6][y % 6], retries, members[x / 6][x % 6], from, to));
        end
      end
    $display("refill order: %0d waits over %0d cycles, at most %0d retries of another chain during one", waits,
             FRESH_GAP, worst);
    if (waits < 50)
      fail($sformatf("bench: only %0d refill waits seen", waits));
    for (int k = 0; k < 4; k++)
      if (burst_cnt[control[k]] != 31)
        fail($sformatf("refill order: control context %0d got %0d grants, expected 31", control[k],
                       burst_cnt[control[k]]));
    for (int j = 0; j < 2; j++)
      for (int i = 0; i < 12; i += 5)
        check_ctx(members[j][i], CMP_MASK, "refill order", w);
    foreach (control[k])
      check_ctx(control[k], CMP_MASK, "refill order", w);
  endtask

  // Two control endpoints of port 0, each alone in its chain, against two
  // bulk endpoints of port 1. S1 alternates the ports, so port 0 is granted
  // every other cycle, and its two chains take turns.
  task automatic control_turns();
    int control [2];
    int bulk [2];
    int sink [2];
    int count [2];
    int last_port0;
    int last_control;
    int port1_seen;
    logic [47:0] w;

    watchdog = cyc + 4000;

    control[0] = ctx_of(44, 9);
    control[1] = ctx_of(45, 9);
    bulk[0] = ctx_of(46, 9);
    bulk[1] = ctx_of(47, 10);
    sink[0] = ctx_of(61, 23);
    sink[1] = ctx_of(62, 23);
    for (int k = 0; k < 2; k++) begin
      ctx_write(control[k], mkw(S_READY, 0, 1, 0, 0, 16'h4C00 + k, 1, 0));
      ctx_write(bulk[k], mkw(S_READY, 1, 0, 0, 0, 16'h4B00 + k, 1, 0));
      ctx_write(sink[k], mkw(S_READY, k, 0, 15, 0, 16'h3F20 + k, 1, 0));
      drain_host(k, sink[k]);
    end
    for (int k = 0; k < 2; k++) begin
      send_hdr(0, mkh(0, control[k], 0, 20, 0));
      send_hdr(1, mkh(0, bulk[k], 0, 31, 0));
    end
    wait_quiet(20);
    expect_listed(control[0], 1'b1, "control turns");
    expect_listed(control[1], 1'b1, "control turns");
    order_ctx.delete();
    order_cyc.delete();
    order_on = 1'b1;
    auto_host_floor = 200;
    auto_host = 1'b1;
    check_rest("control turns", 1'b1);
    order_on = 1'b0;
    auto_host = 1'b0;

    count = '{0, 0};
    last_port0 = -1;
    last_control = -1;
    port1_seen = 0;
    foreach (order_ctx[i]) begin
      int k;
      if (order_ctx[i] == bulk[0] || order_ctx[i] == bulk[1])
        port1_seen++;
      k = order_ctx[i] == control[0] ? 0 : (order_ctx[i] == control[1] ? 1 : -1);
      if (k < 0)
        continue;
      if (port1_seen > 0 && port1_seen < 62 && count[0] < 20 && count[1] < 20) begin
        if (order_cyc[i] - last_port0 > 2)
          fail($sformatf("control turns: port 0 waited %0d cycles for a grant at cycle %0d while port 1 alone contended",
                         order_cyc[i] - last_port0, order_cyc[i]));
        if (k == last_control)
          fail($sformatf("control turns: control endpoint %0d granted twice in a row at cycle %0d (%0d and %0d grants)",
                         control[k], order_cyc[i], count[0], count[1]));
      end
      count[k]++;
      last_port0 = order_cyc[i];
      last_control = k;
    end
    if (count[0] != 20 || count[1] != 20 || port1_seen != 62)
      fail($sformatf("control turns: %0d, %0d and %0d grants, expected 20, 20 and 62", count[0], count[1], port1_seen));
    for (int k = 0; k < 2; k++)
      check_ctx(control[k], CMP_MASK, "control turns", w);
  endtask

  // A refill that waits while no other chain waits. Three control endpoints
  // of port 0 take both control chains, two in one and one in the other, and
  // wait for host credits. Headers from ports 1 to 3 keep bank 5 busy, which
  // holds the refill of the second endpoint of the longer chain. It must be
  // retried once the bank is free. The append pointer moves by three in each
  // round, so either control chain is the longer one in one of two rounds.
  task automatic lone_refill();
    int first;
    int single;
    int second;
    int sink;
    int hammer [3][5];
    logic [47:0] w;

    watchdog = cyc + 6000;

    first = ctx_of(51, 1);
    single = ctx_of(52, 2);
    second = ctx_of(50, 7);
    sink = ctx_of(53, 3);
    if (bank_of(second) != 5 || bank_of(first) == 5 || bank_of(single) == 5)
      fail("bench: lone refill contexts in the wrong banks");
    for (int j = 0; j < 3; j++)
      for (int k = 0; k < 5; k++) begin
        int slot;
        slot = 56 + k;
        hammer[j][k] = ctx_of(slot, ((slot & 7) ^ 5) + 8 * j);
        ctx_write(hammer[j][k], mkw(S_IDLE, 1 + j, 0, 0, 0, 0, 0, 0));
      end
    ctx_write(sink, mkw(S_READY, 0, 0, 15, 0, 16'h3F40, 1, 0));
    drain_host(0, sink);

    for (int round = 0; round < 2; round++) begin
      int count [3];
      int gap;
      count[0] = burst_cnt[first];
      count[1] = burst_cnt[single];
      count[2] = burst_cnt[second];
      ctx_write(first, mkw(S_READY, 0, 1, 0, 1, 16'h5D00 + 16'(round), 1, 0));
      ctx_write(single, mkw(S_READY, 0, 1, 0, 1, 16'h5D10 + 16'(round), 1, 0));
      ctx_write(second, mkw(S_READY, 0, 1, 0, 1, 16'h5D20 + 16'(round), 1, 0));
      wait_quiet(20);
      for (int j = 0; j < 3; j++)
        for (int i = 0; i < 120; i++)
          send_hdr(1 + j, mkh(0, hammer[j][rndr(5)], rndr(32), rndr(32), 0));
      wait_cycles(40);
      host_return(0, 3);
      wait_quiet(20);
      if (burst_cnt[first] - count[0] != 1 || burst_cnt[single] - count[1] != 1 ||
          burst_cnt[second] - count[2] != 1) begin
        fail($sformatf("lone refill, round %0d: %0d, %0d and %0d bursts, expected one each", round,
                       burst_cnt[first] - count[0], burst_cnt[single] - count[1], burst_cnt[second] - count[2]));
        continue;
      end
      gap = last_burst_cyc[second] - last_burst_cyc[first];
      $display("lone refill, round %0d: the second endpoint of the chain was granted %0d cycles after the first", round,
               gap);
      if (gap <= FRESH_GAP)
        fail($sformatf("bench: lone refill, round %0d: the refill did not wait (%0d cycles)", round, gap));
      check_ctx(second, CMP_MASK, "lone refill", w);
    end
    check_rest("lone refill", 1'b1);
  endtask

  // A doorbell's write reaches C5 in the cycle in which the head ahead of it
  // in its chain is written back, both in bank 6. The doorbell's context is
  // the chain's refill, at C2 in that cycle, so only its queue entry, matched
  // with the captured row a cycle ahead, brings the doorbell's fields to C3.
  // Two control endpoints share one chain and take turns as head, one grant a
  // round from a single host credit. The doorbell is sent two cycles before
  // the host credit, and the head's burst must follow its acceptance by
  // DOORBELL_BURST_GAP cycles, or the two did not meet. A write takes the
  // entry given by the number of earlier writes to its bank, modulo 4, so
  // zero to three doorbells to an idle context move it, and eight rounds put
  // the doorbell's write in every entry.
  localparam int DOORBELL_BURST_GAP = 6;

  task automatic queued_write_refill();
    int head;
    int next;
    int spacer;
    int idle;
    int sink;
    logic [47:0] w;

    watchdog = cyc + 3000;

    head = ctx_of(54, 8);
    next = ctx_of(55, 9);
    spacer = ctx_of(54, 17);
    idle = ctx_of(63, 17);
    sink = ctx_of(63, 20);
    if (bank_of(head) != 6 || bank_of(next) != 6 || bank_of(idle) != 6)
      fail("bench: queued-write contexts outside bank 6");
    ctx_write(sink, mkw(S_READY, 0, 0, 15, 0, 16'h3F50, 1, 0));
    drain_host(0, sink);
    ctx_write(idle, mkw(S_IDLE, 0, 0, 0, 0, 16'h6F00, 0, 0));

    // head and next in one chain, the spacer alone in the other and dropped
    ctx_write(head, mkw(S_READY, 0, 1, 0, 0, 16'h6A00, 1, 0));
    ctx_write(spacer, mkw(S_READY, 0, 1, 0, 0, 16'h6B00, 1, 0));
    ctx_write(next, mkw(S_READY, 0, 1, 0, 0, 16'h6C00, 1, 0));
    send_hdr(0, mkh(0, head, 0, 31, 0));
    send_hdr(0, mkh(0, spacer, 0, 31, 0));
    send_hdr(0, mkh(0, next, 0, 31, 0));
    send_hdr(0, mkh(1, spacer, 0, 0, 0));
    wait_quiet(20);
    expect_listed(next, 1'b1, "queued write before a refill");
    expect_listed(spacer, 1'b0, "queued write before a refill");

    for (int round = 0; round < 8; round++) begin
      int count;
      int gap;
      int swap;
      for (int k = 0; k < round % 4; k++)
        doorbell(idle, 16'h6F10 + 16'(k));
      wait_quiet(8);
      count = burst_cnt[head];
      @(posedge core_clk);
      doorbell(next, 16'h6D00 + 16'(round));
      wait_cycles(2);
      host_return(0, 1);
      wait_quiet(16);

      // the doorbell must have met the grant
      gap = last_burst_cyc[head] - db_log[db_log_n - 1];
      if (burst_cnt[head] != count + 1)
        fail($sformatf("queued write before a refill, round %0d: context %0d got %0d bursts, expected one", round,
                       head, burst_cnt[head] - count));
      else if (gap != DOORBELL_BURST_GAP)
        fail($sformatf("bench: queued write before a refill, round %0d: burst %0d cycles after the doorbell, not %0d",
                       round, gap, DOORBELL_BURST_GAP));

      check_ctx(next, CMP_MASK, $sformatf("queued write before a refill, round %0d", round), w);
      if (!w[2] || w[30:15] != 16'h6D00 + 16'(round))
        fail($sformatf("queued write before a refill, round %0d: context %0d %s should be listed with stream %h",
                       round, next, wstr(w), 16'h6D00 + 16'(round)));
      swap = head;
      head = next;
      next = swap;
    end
    check_rest("queued write before a refill", 1'b1);
  endtask

  // ---------------------------------------------------------------- collisions

  task automatic wait_lat_write(int limit = 200);
    int t;
    t = cyc;
    while (lat_wcyc < 0 && cyc - t < limit)
      @(posedge core_clk);
    if (lat_wcyc < 0)
      fail("bench: a header was not written");
  endtask

  task automatic expect_listed(int ctx, bit listed, string what);
    logic [47:0] w;
    ctx_read(ctx, w);
    if (w[2] != listed)
      fail($sformatf("%s: context %0d %s should have listed = %0d", what, ctx, wstr(w), listed));
  endtask

  task automatic t_collide();
    int xs [3];
    int y;
    int z;
    logic [47:0] w;
    watchdog = 20000;
    host_return(0, 255);
    host_return(2, 255);
    wait_mq_empty();
    te_on = 1'b1;
    te_lat_min = 8;
    te_lat_max = 16;
    te_fixed_status = 1'b1;
    te_status = 0;
    auto_host = 1'b1;
    auto_host_floor = 120;
    for (int p = 1; p < 4; p++)
      auto_host_port[p] = 1'b0;
    xs[0] = ctx_of(3, 2);
    xs[1] = ctx_of(4, 5);
    xs[2] = ctx_of(5, 9);
    ctx_write(xs[0], mkw(S_READY, 0, 0, 1, 0, 16'h00A1, 1, 3));
    ctx_write(xs[1], mkw(S_READY, 0, 0, 3, 0, 16'h00A2, 1, 7));
    ctx_write(xs[2], mkw(S_READY, 0, 1, 0, 0, 16'h00A3, 1, 11));

    // an ACK, an NRDY or an ERDY against the grants of an appended head
    for (int kind = 0; kind < 3; kind++)
      for (int k = 0; k < 3; k++)
        for (int d = 0; d < 8; d++) begin
          int x;
          x = xs[k];
          send_hdr(0, mkh(2, x, 0, 4, 0));
          if (kind == 0)
            send_hdr(0, mkh(0, x, rndr(32), 3, 0), d);
          else if (kind == 1)
            send_hdr(0, mkh(1, x, 0, 0, 0), d);
          else
            send_hdr(0, mkh(2, x, 0, 2, 0), d);
          wait_quiet(24);
          check_ctx(x, CMP_MASK, $sformatf("collision kind %0d offset %0d", kind, d), w);
          if (w[1:0] == 2'(S_PARK))
            send_hdr(0, mkh(2, x, 0, 0, 0));
        end
    wait_quiet(24);

    // a doorbell against the grants, timed from the ERDY's write into the FIFO
    for (int k = 0; k < 3; k++)
      for (int d = 0; d < 12; d++) begin
        int x;
        x = xs[k];
        lat_wcyc = -1;
        send_hdr(0, mkh(2, x, 0, 4, 0), 0, 1);
        wait_lat_write();
        wait_cycles(d);
        doorbell(x, 16'hD000 + 16 * k + d);
        wait_quiet(24);
        check_ctx(x, CMP_MASK, $sformatf("doorbell offset %0d", d), w);
      end

    // an ERDY or an ACK against the drop of a parked head that waits for host credits
    y = ctx_of(20, 6);
    z = ctx_of(21, 7);
    ctx_write(y, mkw(S_READY, 1, 0, 7, 0, 16'h00B1, 1, 0));
    ctx_write(z, mkw(S_READY, 1, 0, 7, 0, 16'h00B2, 1, 0));
    for (int d = 0; d < 8; d++) begin
      send_hdr(1, mkh(0, y, 1, 4, 0));
      send_hdr(1, mkh(0, z, 2, 4, 0));
      wait_quiet(24);
      expect_listed(y, 1'b1, "head waiting for host credits");
      doorbell(y, 16'hB100 + d);
      wait_quiet(24);
      check_ctx(y, CMP_MASK, $sformatf("doorbell on a head waiting for host credits, offset %0d", d), w);
      if (w[30:15] != 16'hB100 + 16'(d) || w[14:10] != 5'd4 || !w[2])
        fail($sformatf("doorbell on a head waiting for host credits, offset %0d: %s should keep 4 credits and take the stream",
                       d, wstr(w)));
      send_hdr(1, mkh(1, y, 0, 0, 0));
      send_hdr(1, mkh(2, y, 0, 5, 0), d);
      send_hdr(1, mkh(1, z, 0, 0, 0));
      send_hdr(1, mkh(0, z, 9, 6, 0), d);
      wait_quiet(24);
      check_ctx(y, CMP_MASK, $sformatf("ERDY on a dropped head, offset %0d", d), w);
      if (w[1:0] != 2'(S_READY) || w[14:10] != 5'd5 || !w[2])
        fail($sformatf("ERDY on a dropped head, offset %0d: %s should be ready, listed, 5 credits", d, wstr(w)));
      check_ctx(z, CMP_MASK, $sformatf("ACK on a dropped head, offset %0d", d), w);
      if (w[1:0] != 2'(S_PARK) || w[14:10] != 5'd6 || w[2])
        fail($sformatf("ACK on a dropped head, offset %0d: %s should be parked, unlisted, 6 credits", d, wstr(w)));
      send_hdr(1, mkh(2, z, 0, 0, 0));
      send_hdr(1, mkh(1, y, 0, 0, 0));
      send_hdr(1, mkh(2, y, 0, 0, 0));
      wait_quiet(24);
    end
    send_hdr(1, mkh(0, y, 4, 9, 0));
    wait_quiet(24);
    host_return(1, 31);
    check_rest("collisions", 1'b1);

    // random events on a few heads with grants running
    for (int i = 0; i < 600; i++) begin
      if (rndr(100) < 25) begin
        int x;
        x = xs[rndr(3)];
        if (pn[x] < 4 && lq_size(0) < 3)
          send_hdr(0, mkh(rndr(3), x, rndr(32), rndr(12), 0));
      end
      if (rndr(100) < 4) begin
        int x;
        x = xs[rndr(3)];
        if (pn[x] < 4)
          doorbell(x, rndr(65536));
      end
      if (rndr(100) < 2)
        host_return(0, 8);
      @(posedge core_clk);
    end
    check_rest("random collisions", 1'b1);
    foreach (xs[k])
      check_ctx(xs[k], CMP_MASK, "random collisions", w);
    leaving_head();
  endtask

  // An append into the chain whose head leaves in the same cycle. Head x is
  // alone in its chain and waits for host credits, the other chains of its
  // list are made empty, and the list's append pointer is back at x's chain.
  // An ACK appends y and an NRDY on x follows it, while the host credits let
  // x be granted and removed about when the NRDY reaches x. Each round moves
  // x to the next chain, so every chain is tried twice at each offset of the
  // host credits. At the first offset x is always granted before the NRDY and
  // at the last never, and the removal meets the NRDY at the last offset that
  // grants x. The crossing adds a cycle of jitter, so that offset differs
  // from round to round.
  localparam int LEAVE_FIRST = 1;
  localparam int LEAVE_LAST = 3;

  task automatic leaving_head();
    logic [47:0] w;
    int tried [LEAVE_LAST + 1];
    int granted [LEAVE_LAST + 1];

    watchdog = cyc + 80000;
    for (int d = 0; d <= LEAVE_LAST; d++) begin
      tried[d] = 0;
      granted[d] = 0;
    end
    auto_host = 1'b0;
    te_on = 1'b1;
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 2; k++) begin
        int chains;
        int list;
        int x;
        int y;
        int sink;
        int fillers [5];
        chains = k == 0 ? 2 : 6;
        list = 2 * p + k;
        x = ctx_of(26 + 4 * list, 12);
        y = ctx_of(26 + 4 * list, 13);
        sink = ctx_of(60 + p, 20);
        for (int f = 0; f < 5; f++)
          fillers[f] = ctx_of(26 + 4 * list + (f + 2) / 2, 12 + f % 2);
        ctx_write(sink, mkw(S_READY, p, 0, 15, 0, 16'h7F00 + 16'(p), 1, 0));
        ctx_write(x, mkw(S_PARK, p, k == 0, 1, 0, 16'h7000 + 16'(list), 1, 0));
        ctx_write(y, mkw(S_READY, p, k == 0, 0, 0, 16'h7100 + 16'(list), 1, 0));
        for (int f = 0; f < chains - 1; f++)
          ctx_write(fillers[f], mkw(S_PARK, p, k == 0, 0, 0, 16'h7200 + 16'(8 * list + f), 1, 0));
        for (int d = LEAVE_FIRST; d <= LEAVE_LAST; d++) begin
          for (int round = 0; round < 2 * chains; round++) begin
            int count;
            drain_host(p, sink);
            count = burst_cnt[x];
            send_hdr(0, mkh(2, x, 0, 2, 0));
            for (int f = 0; f < chains - 1; f++) begin
              send_hdr(0, mkh(2, fillers[f], 0, 1, 0));
              send_hdr(0, mkh(1, fillers[f], 0, 0, 0));
            end
            wait_quiet(16);
            send_hdr(0, mkh(0, y, rndr(32), 1, 0));
            lat_wcyc = -1;
            send_hdr(0, mkh(1, x, 0, 0, 0), 0, 1);
            wait_lat_write();
            wait_cycles(d);
            host_return(p, 3);
            wait_quiet(16);
            tried[d]++;
            if (burst_cnt[x] != count)
              granted[d]++;
          end
          check_ctx(x, CMP_MASK, $sformatf("leaving head, port %0d list %0d offset %0d", p, k, d), w);
          check_ctx(y, CMP_MASK, $sformatf("appended beside a leaving head, port %0d list %0d offset %0d", p, k, d), w);
        end
      end
    for (int d = LEAVE_FIRST; d <= LEAVE_LAST; d++)
      $display("leaving head: offset %0d, x granted before its NRDY in %0d of %0d rounds", d, granted[d], tried[d]);
    if (granted[LEAVE_FIRST] != tried[LEAVE_FIRST] || granted[LEAVE_LAST] != 0)
      fail("bench: the offsets of the host credits do not span the NRDY on the leaving head");
    check_rest("leaving heads", 1'b1);
  endtask

  // ---------------------------------------------------------------- credits and tags

  task automatic t_credit();
    int x;
    int x2;
    int zs [4];
    int a;
    int b;
    int tags [$];
    logic [47:0] w;
    watchdog = 20000;

    // device credits run out
    x = ctx_of(2, 3);
    ctx_write(x, mkw(S_READY, 0, 0, 7, 0, 16'h0C01, 1, 0));
    host_return(0, 255);
    te_on = 1'b1;
    te_lat_min = 6;
    te_lat_max = 12;
    te_fixed_status = 1'b1;
    te_status = 0;
    send_hdr(0, mkh(0, x, 4, 5, 0));
    wait_quiet(30);
    if (burst_cnt[x] != 1 || burst_len[x] != 5)
      fail($sformatf("device credits: %0d bursts of %0d packets, expected one of 5", burst_cnt[x], burst_len[x]));
    send_hdr(0, mkh(2, x, 0, 0, 0));
    send_hdr(0, mkh(0, x, 9, 0, 0));
    wait_quiet(30);
    send_hdr(0, mkh(0, x, 9, 20, 0));
    wait_quiet(30);
    if (burst_cnt[x] != 4 || burst_len[x] != 25)
      fail($sformatf("device credits: %0d bursts of %0d packets, expected 4 of 25", burst_cnt[x], burst_len[x]));
    check_ctx(x, CMP_MASK, "device credits", w);

    // host credits limit the length and hold the head
    x2 = ctx_of(9, 12);
    ctx_write(x2, mkw(S_READY, 2, 0, 7, 0, 16'h0C02, 1, 0));
    host_return(2, 2);
    wait_mq_empty();
    send_hdr(2, mkh(0, x2, 0, 8, 0));
    check_rest("host credits 2");
    if (burst_cnt[x2] != 1 || burst_len[x2] != 2)
      fail($sformatf("host credits: %0d bursts of %0d packets, expected one of 2", burst_cnt[x2], burst_len[x2]));
    expect_listed(x2, 1'b1, "head without host credits");
    host_return(2, 3);
    wait_quiet(30);
    if (burst_cnt[x2] != 2 || burst_len[x2] != 5)
      fail($sformatf("host credits: %0d bursts of %0d packets, expected 2 of 5", burst_cnt[x2], burst_len[x2]));
    host_return(2, 31);
    check_rest("host credits returned");
    if (burst_cnt[x2] != 3 || burst_len[x2] != 8)
      fail($sformatf("host credits: %0d bursts of %0d packets, expected 3 of 8", burst_cnt[x2], burst_len[x2]));
    check_ctx(x2, CMP_MASK, "host credits", w);

    // 64 bursts in flight stop the port
    te_on = 1'b0;
    host_return(3, 255);
    for (int k = 0; k < 4; k++) begin
      zs[k] = ctx_of(33 + k, 4 + 5 * k);
      ctx_write(zs[k], mkw(S_READY, 3, k == 0, 0, 0, 16'h0C10 + k, 1, 0));
    end
    wait_mq_empty();
    foreach (zs[k])
      send_hdr(3, mkh(0, zs[k], k, 31, 0));
    check_rest("64 tags in flight");
    if (inflight_n[3] != 64)
      fail($sformatf("tags: %0d bursts in flight on port 3, expected 64", inflight_n[3]));

    // freed tags are used again, one completion at a time and several at once
    complete(3, 17, 0);
    wait_quiet(30);
    if (inflight_n[3] != 64)
      fail($sformatf("tags: %0d bursts in flight after one completion, expected 64", inflight_n[3]));
    for (int t = 40; t < 45; t++)
      complete(3, t, 0);
    wait_quiet(30);
    if (inflight_n[3] != 64)
      fail($sformatf("tags: %0d bursts in flight after five completions, expected 64", inflight_n[3]));
    te_on = 1'b1;
    for (int t = 0; t < 64; t++)
      if (inflight[3][t])
        complete(3, t, 0);
    check_rest("tags released", 1'b1);

    // completions for free tags
    complete(3, 5, 1);
    complete(0, 63, 0);
    complete(2, 0, 1);
    wait_quiet(30);
    check_rest("free tags", 1'b1);
    foreach (zs[k])
      check_ctx(zs[k], CMP_MASK, "free tags", w);

    // a doorbell against a ring-empty completion
    te_on = 1'b0;
    a = ctx_of(12, 17);
    b = ctx_of(13, 18);
    ctx_write(a, mkw(S_READY, 0, 0, 0, 0, 16'h0A00, 1, 0));
    ctx_write(b, mkw(S_IDLE, 0, 0, 0, 0, 16'h0B00, 0, 0));
    for (int c = 0; c < 8; c++) begin
      int tag;
      int expect_work;
      if (c == 3) begin
        doorbell(a, 16'h0A10);
        wait_quiet(20);
      end
      send_hdr(0, mkh(0, a, 0, 1, 0));
      wait_quiet(20);
      tag = -1;
      for (int t = 0; t < 64; t++)
        if (inflight[0][t] && tag_ctx[0][t] == a)
          tag = t;
      if (tag < 0) begin
        fail($sformatf("ring empty case %0d: no burst for context %0d", c, a));
        continue;
      end
      expect_work = -1;
      case (c)
        0: begin
          complete(0, tag, 1);
          expect_work = 0;
        end
        1: begin
          doorbell(b, 16'h0B01);
          wait_quiet(10);
          complete(0, tag, 1);
          expect_work = 1;
        end
        2: begin
          doorbell(b, 16'h0B02);
          complete(0, tag, 1);
          expect_work = 1;
        end
        3: begin
          complete(0, tag, 1);
          expect_work = 0;
        end
        4: begin
          complete(0, tag, 1);
          wait_cycles(2);
          doorbell(b, 16'h0B04);
        end
        5: begin
          doorbell(a, 16'h0A05);
          complete(0, tag, 1);
          expect_work = 1;
        end
        6: begin
          complete(0, tag, 3);
          expect_work = 1;
        end
        default: begin
          // slot A busy with headers, so the update waits while the doorbell comes
          for (int p = 1; p < 4; p++)
            for (int i = 0; i < 2 * fifo_depth; i++)
              send_hdr(p, mkh(3, rndr(2048), 0, 0, 0));
          wait_cycles(30);
          complete(0, tag, 1);
          wait_cycles(3);
          doorbell(b, 16'h0B07);
        end
      endcase
      wait_quiet(30);
      if (c == 2 && (db_log_n == 0 || db_log[db_log_n - 1] != last_cpl_cyc))
        fail("bench: doorbell and completion were not taken in the same cycle");
      check_ctx(a, CMP_MASK, $sformatf("ring empty case %0d", c), w);
      if (expect_work >= 0 && w[42] != 1'(expect_work))
        fail($sformatf("ring empty case %0d: work is %0d, expected %0d", c, w[42], expect_work));
      if (!w[42]) begin
        doorbell(a, 16'h0A20 + c);
        wait_quiet(20);
      end
    end

    // ring empty with credits left stops the context until a doorbell
    send_hdr(0, mkh(0, a, 3, 3, 0));
    wait_cycles(12);
    begin
      int tag;
      int t0;
      t0 = cyc;
      tag = -1;
      while (tag < 0 && cyc - t0 < 100) begin
        for (int t = 0; t < 64; t++)
          if (inflight[0][t] && tag_ctx[0][t] == a)
            tag = t;
        @(posedge core_clk);
      end
      if (tag >= 0)
        complete(0, tag, 1);
      else
        fail("ring empty with credits: no burst");
    end
    wait_quiet(30);
    check_ctx(a, CMP_MASK, "ring empty with credits", w);
    doorbell(a, 16'h0A30);
    te_on = 1'b1;
    check_rest("credits", 1'b1);
    check_ctx(a, CMP_MASK, "credits", w);
    te_on = 1'b0;

    // A ring-empty completion for a tag that was used and then freed by a
    // done completion is stale. No doorbell comes after the grant, so the
    // tag's flag is clear and only the stale check keeps work set.
    host_return(1, 8);
    wait_mq_empty();
    for (int p = 0; p < 4; p++) begin
      int s;
      int tag;
      s = ctx_of(16 + p, 21 + p);
      ctx_write(s, mkw(S_READY, p, 0, 0, 0, 16'h0E00 + 16'(p), 1, 0));
      send_hdr(p, mkh(0, s, 0, 1, 0));
      wait_quiet(20);
      tag = -1;
      for (int t = 0; t < 64; t++)
        if (inflight[p][t] && tag_ctx[p][t] == s)
          tag = t;
      if (tag < 0) begin
        fail($sformatf("stale ring empty: no burst for context %0d on port %0d", s, p));
        continue;
      end
      complete(p, tag, 0);
      wait_quiet(20);
      complete(p, tag, 1);
      wait_quiet(20);
      check_ctx(s, CMP_MASK, "stale ring empty", w);
      if (!w[42])
        fail($sformatf("stale ring empty: port %0d tag %0d cleared work of context %0d", p, tag, s));
    end
    check_rest("stale ring empty", 1'b1);

    // A doorbell that meets a ring-empty update. One doorbell to an invalid
    // target is offered d cycles after the completion is taken. Doorbells
    // taken up to the update's cycle keep work, later ones do not, and
    // db_ready is low in the update's cycle, so the last doorbell that keeps
    // work and the first that does not are at least two cycles apart.
    begin
      int r;
      int kept_last;
      int cleared_first;
      r = ctx_of(18, 25);
      kept_last = -1000;
      cleared_first = 1000;
      ctx_write(r, mkw(S_READY, 0, 0, 0, 0, 16'h0D00, 1, 0));
      for (int d = 0; d < 24; d++) begin
        int tag;
        int taken;
        int previous;
        int doorbells;
        send_hdr(0, mkh(0, r, 0, 1, 0));
        wait_quiet(20);
        tag = -1;
        for (int t = 0; t < 64; t++)
          if (inflight[0][t] && tag_ctx[0][t] == r)
            tag = t;
        if (tag < 0) begin
          fail($sformatf("doorbell sweep offset %0d: no burst for context %0d", d, r));
          continue;
        end
        previous = last_cpl_cyc;
        complete(0, tag, 1);
        while (last_cpl_cyc == previous)
          @(posedge core_clk);
        taken = last_cpl_cyc;
        wait_cycles(d);
        doorbells = db_log_n;
        dq.push_back(32'h0);
        wait_quiet(30);
        if (db_log_n != doorbells + 1) begin
          fail($sformatf("doorbell sweep offset %0d: the doorbell was not taken", d));
          continue;
        end
        check_ctx(r, CMP_MASK, $sformatf("doorbell sweep offset %0d", d), w);
        if (w[42] && db_log[doorbells] - taken > kept_last)
          kept_last = db_log[doorbells] - taken;
        if (!w[42] && db_log[doorbells] - taken < cleared_first)
          cleared_first = db_log[doorbells] - taken;
        if (!w[42]) begin
          doorbell(r, 16'h0D01 + 16'(d));
          wait_quiet(20);
        end
      end
      $display("doorbell sweep: last doorbell that kept work %0d cycles after the completion, first that did not %0d",
               kept_last, cleared_first);
      if (kept_last < 0 || cleared_first == 1000)
        fail("bench: the doorbell sweep did not reach both sides of the ring-empty update");
      else if (cleared_first < kept_last)
        fail($sformatf("doorbell sweep: a doorbell %0d cycles after the completion kept work, one at %0d did not",
                       kept_last, cleared_first));
      else if (cleared_first - kept_last < 2)
        fail($sformatf("doorbell sweep: doorbells taken %0d and %0d cycles after the completion straddle the update, so db_ready was high in its cycle",
                       kept_last, cleared_first));
    end
    check_rest("doorbell sweep", 1'b1);

    // Ports with different host credits. Every head has 6 credits and a
    // maximum burst of 8. A port with fewer host credits cuts the grant and
    // its head stays listed with the rest, while a port with more grants all
    // 6 and removes the head. Each port has fewer in one of the two rounds.
    te_on = 1'b1;
    for (int round = 0; round < 2; round++) begin
      int sink [4];
      int e [4];
      int host [4];
      int count0 [4];
      int length0 [4];
      if (round == 0)
        host = '{1, 40, 2, 40};
      else
        host = '{40, 2, 40, 1};
      for (int p = 0; p < 4; p++) begin
        sink[p] = ctx_of(24 + p, 9 + p);
        e[p] = ctx_of(28 + p, 13 + p + 4 * round);
        ctx_write(sink[p], mkw(S_READY, p, 0, 15, 0, 16'h3F30 + 16'(p), 1, 0));
        ctx_write(e[p], mkw(S_READY, p, 0, 7, 0, 16'h0F00 + 16'(4 * round + p), 1, 0));
        count0[p] = burst_cnt[e[p]];
        length0[p] = burst_len[e[p]];
        drain_host(p, sink[p]);
      end
      for (int p = 0; p < 4; p++)
        host_return(p, host[p]);
      wait_mq_empty();
      for (int p = 0; p < 4; p++)
        send_hdr(p, mkh(0, e[p], 0, 6, 0));
      wait_quiet(30);
      for (int p = 0; p < 4; p++) begin
        int expect_len;
        expect_len = host[p] < 6 ? host[p] : 6;
        if (burst_cnt[e[p]] - count0[p] != 1 || burst_len[e[p]] - length0[p] != expect_len)
          fail($sformatf("host credits per port, round %0d: context %0d of port %0d got %0d bursts of %0d packets, expected one of %0d",
                         round, e[p], p, burst_cnt[e[p]] - count0[p], burst_len[e[p]] - length0[p], expect_len));
        check_ctx(e[p], CMP_MASK, "host credits per port", w);
        if (w[2] != (host[p] < 6))
          fail($sformatf("host credits per port, round %0d: context %0d of port %0d %s has listed = %0d", round, e[p],
                         p, wstr(w), w[2]));
      end
      for (int p = 0; p < 4; p++)
        if (host[p] < 6)
          host_return(p, 31);
      check_rest("host credits per port", 1'b1);
      for (int p = 0; p < 4; p++)
        if (burst_len[e[p]] - length0[p] != 6)
          fail($sformatf("host credits per port, round %0d: context %0d of port %0d got %0d packets, expected 6",
                         round, e[p], p, burst_len[e[p]] - length0[p]));
    end

    // Back-to-back grants on few host credits. Three bulk endpoints of port 0
    // become eligible together while the port has no host credit, and one
    // return then lets them be granted in consecutive cycles. Each grant's
    // compare in S1 sees the credits left after the grant in S2, so every
    // length is the smaller of the device limit and the credits left, and no
    // grant is made once they are spent. The remainders cover counts with
    // bit 3 set and clear.
    for (int round = 0; round < 6; round++) begin
      int host;
      int limit [3];
      int e [3];
      int sink;
      int left;
      int expect_len;
      string lengths;
      case (round)
        0: begin host = 10; limit = '{4, 12, 12}; end
        1: begin host = 12; limit = '{2, 16, 16}; end
        2: begin host = 6; limit = '{2, 4, 12}; end
        3: begin host = 5; limit = '{1, 1, 8}; end
        4: begin host = 20; limit = '{4, 8, 16}; end
        default: begin host = 9; limit = '{12, 3, 2}; end
      endcase
      sink = ctx_of(24, 9);
      ctx_write(sink, mkw(S_READY, 0, 0, 15, 0, 16'h3F30, 1, 0));
      drain_host(0, sink);
      for (int i = 0; i < 3; i++) begin
        e[i] = ctx_of(40 + round, 2 + i);
        ctx_write(e[i], mkw(S_READY, 0, 0, 15, 0, 16'h0E00 + 16'(3 * round + i), 1, 0));
        send_hdr(0, mkh(0, e[i], 0, limit[i], 0));
      end
      wait_quiet(30);
      order_ctx.delete();
      order_cyc.delete();
      order_len.delete();
      order_on = 1'b1;
      host_return(0, host);
      wait_mq_empty();
      wait_quiet(30);
      order_on = 1'b0;

      left = host;
      lengths = "";
      foreach (order_ctx[i]) begin
        int k;
        int device;
        k = -1;
        for (int j = 0; j < 3; j++)
          if (order_ctx[i] == e[j])
            k = j;
        device = k < 0 ? 0 : limit[k];
        if (left <= 0)
          fail($sformatf("back-to-back host credits, round %0d: context %0d granted %0d packets in cycle %0d with no host credit left",
                         round, order_ctx[i], order_len[i], order_cyc[i]));
        expect_len = device < left ? device : left;
        if (order_len[i] != expect_len)
          fail($sformatf("back-to-back host credits, round %0d: context %0d (limit %0d) got %0d packets in cycle %0d with %0d host credits left, expected %0d",
                         round, order_ctx[i], device, order_len[i], order_cyc[i], left, expect_len));
        if (i > 0 && order_cyc[i] != order_cyc[i - 1] + 1)
          fail($sformatf("back-to-back host credits, round %0d: grants in cycles %0d and %0d are not consecutive",
                         round, order_cyc[i - 1], order_cyc[i]));
        if (k >= 0)
          limit[k] -= order_len[i];
        left -= order_len[i];
        lengths = {lengths, $sformatf(" %0d", order_len[i])};
      end
      $display("back-to-back host credits, round %0d: %0d host credits, grants of%s packets", round, host, lengths);
      host_return(0, 31);
      host_return(0, 31);
      check_rest("back-to-back host credits", 1'b1);
    end

    // Doorbell flags of every tag. Each port gets 64 contexts of one packet
    // each, whose bursts take all 64 tags, and every tag then completes with
    // ring empty. With no doorbell since the grants, work must be cleared on
    // every context. In the second round one doorbell after the grants marks
    // every allocated tag, and work must stay set on every context.
    te_on = 1'b0;
    watchdog = cyc + 30000;
    for (int p = 0; p < 4; p++)
      for (int t = 0; t < 64; t++)
        if (inflight[p][t])
          complete(p, t, 0);
    wait_quiet(30);
    for (int round = 0; round < 2; round++) begin
      int doorbells;
      for (int p = 0; p < 4; p++) begin
        if (inflight_n[p] != 0)
          fail($sformatf("bench: %0d bursts in flight on port %0d before the doorbell flag round", inflight_n[p], p));
        for (int k = 0; k < 64; k++)
          ctx_write(ctx_of(48 + 4 * p + k / 16, 1 + k % 16), mkw(S_READY, p, 0, 0, 0, 16'h5A00 + 16'(p), 1, 0));
        host_return(p, 64);
      end
      wait_mq_empty();
      for (int k = 0; k < 64; k++)
        for (int p = 0; p < 4; p++)
          send_hdr(p, mkh(0, ctx_of(48 + 4 * p + k / 16, 1 + k % 16), 0, 1, 0));
      wait_quiet(30);
      for (int p = 0; p < 4; p++)
        for (int t = 0; t < 64; t++)
          if (!inflight[p][t] || tag_ctx[p][t] / 32 < 48 + 4 * p || tag_ctx[p][t] / 32 > 51 + 4 * p)
            fail($sformatf("doorbell flags, round %0d: tag %0d of port %0d holds no burst of the round", round, t,
                           p));
      doorbells = db_log_n;
      if (round == 1) begin
        dq.push_back(32'h0);
        wait_quiet(20);
        if (db_log_n != doorbells + 1)
          fail("doorbell flags: the doorbell was not taken");
      end
      for (int t = 0; t < 64; t++)
        for (int p = 0; p < 4; p++)
          complete(p, t, 1);
      wait_quiet(30);
      for (int p = 0; p < 4; p++)
        for (int k = 0; k < 64; k++) begin
          int ctx;
          ctx = ctx_of(48 + 4 * p + k / 16, 1 + k % 16);
          check_ctx(ctx, CMP_MASK, $sformatf("doorbell flags, round %0d", round), w);
          if (w[42] != 1'(round))
            fail($sformatf("doorbell flags, round %0d: port %0d context %0d has work %0d after a ring-empty completion with %0d doorbells since its grant",
                           round, p, ctx, w[42], db_log_n - doorbells));
        end
      check_rest("doorbell flags", 1'b1);
    end
  endtask

  // ---------------------------------------------------------------- back-pressure and a filled FIFO

  task automatic t_backpressure();
    int idle [4][$];
    logic [47:0] w;
    watchdog = 16000;
    for (int p = 0; p < 4; p++)
      host_return(p, 255);
    setup_set(0, 0, 4, 2, 3, 2, 0);
    setup_set(2, 20, 4, 2, 3, 0, 0);
    te_on = 1'b1;
    te_lat_min = 10;
    te_lat_max = 30;
    te_fixed_status = 1'b1;
    te_status = 0;
    auto_host = 1'b1;
    auto_host_floor = 200;
    wait_mq_empty();
    gen_mode = 2;
    gen_nump = 20;
    gen_on[0] = 1'b1;
    gen_on[2] = 1'b1;
    ready_mode = 2;
    ready_pct = 50;
    wait_cycles(300);
    ready_pct = 10;
    wait_cycles(200);
    ready_mode = 0;
    wait_cycles(120);
    ready_mode = 2;
    ready_pct = 90;
    wait_cycles(200);
    for (int i = 0; i < 20; i++) begin
      ready_mode = i % 2;
      wait_cycles(1 + rndr(3));
    end
    ready_mode = 1;
    gen_stop();
    check_rest("back-pressure", 1'b1);

    // headers faster than the core takes them
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 6; k++) begin
        int ctx;
        ctx = ctx_of(50 + p * 3 + k / 3, 3 + k * 4 + p);
        ctx_write(ctx, mkw(S_IDLE, p, 0, 0, 0, 0, 0, 0));
        idle[p].push_back(ctx);
      end
    for (int p = 0; p < 4; p++)
      min_lcredit[p] = 1000;
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 3 * fifo_depth; i++) begin
        int r;
        r = rndr(8);
        if (r == 0)
          send_hdr(p, mkh(3, idle[p][rndr(6)], 0, 0, 0));
        else if (r == 1)
          send_hdr(p, mkh(rndr(3), ctx_of(rndr(64), 0), 0, 0, 0));
        else
          send_hdr(p, mkh(rndr(3), idle[p][rndr(6)], rndr(32), rndr(32), 0));
      end
    for (int i = 0; i < 24; i++)
      doorbell(idle[rndr(4)][rndr(6)], rndr(65536));
    dq.push_back({16'h0, 8'd12, 8'd0});
    dq.push_back({16'h0, 8'd12, 8'd32});
    dq.push_back({16'h0, 8'd64, 8'd3});
    check_rest("filled FIFOs", 1'b1);
    for (int p = 0; p < 4; p++)
      if (min_lcredit[p] != 0)
        fail($sformatf("bench: port %0d never ran out of credits", p));
    for (int p = 0; p < 4; p++)
      foreach (idle[p][k])
        check_ctx(idle[p][k], CMP_MASK, "filled FIFOs", w);
  endtask

  // ---------------------------------------------------------------- registers

  task automatic t_regs();
    logic [31:0] d;
    logic [47:0] w;
    int cs [$];
    int ctx;
    int x;
    watchdog = 16000;

    // status and read-only registers
    expect_reg(A_STATUS, 32'h1F01, {19'h0, 5'(fifo_depth), 8'h01}, "STATUS");
    reg_wr(A_STATUS, 32'h0);
    expect_reg(A_STATUS, 32'h1F01, {19'h0, 5'(fifo_depth), 8'h01}, "STATUS after a write");
    expect_reg(A_STATUS | 12'h3, 32'h1F01, {19'h0, 5'(fifo_depth), 8'h01}, "STATUS at byte 3");
    for (int p = 0; p < 4; p++) begin
      expect_reg(A_PARKED + 12'(4 * p), 32'hFFF, 0, "PARKED after reset");
      expect_reg(A_ACTIVE + 12'(4 * p), 32'hFFF, 0, "ACTIVE after reset");
      expect_reg(A_HOST + 12'(4 * p), 32'hFF, 0, "HOST_CREDITS after reset");
      expect_reg(A_FLIGHT + 12'(4 * p), 32'h7F, 0, "IN_FLIGHT after reset");
    end
    expect_reg(A_DROPPED, 32'hFFFF, 0, "DROPPED after reset");
    expect_reg(A_STALE, 32'hFFFF, 0, "STALE_CPL after reset");

    // Every chain of every port holds one head that waits for host credits.
    // A read and a doorbell on a resident head see and keep every field of
    // its registers. Ports 1 to 3 get exactly the credits their heads take,
    // so they have none left for the cases below.
    begin
      int heads [4][8];
      int earlier [4][8];
      int need [4];
      int credits [8] = '{4, 13, 22, 7, 14, 31, 21, 28};
      for (int p = 0; p < 4; p++) begin
        need[p] = 0;
        for (int k = 0; k < 8; k++) begin
          heads[p][k] = ctx_of(56 + k, 2 + k + 7 * p);
          earlier[p][k] = burst_len[heads[p][k]];
          need[p] += credits[(k + p) % 8];
          ctx_write(heads[p][k], mkw(S_READY, p, k < 2, 7, credits[(k + p) % 8], 16'h6000 + 16'(16 * p + k), 1,
                                     3 * k + p));
        end
      end
      wait_quiet(20);
      for (int p = 0; p < 4; p++)
        for (int k = 0; k < 8; k++) begin
          check_ctx(heads[p][k], CMP_MASK, "resident head read", w);
          if (!w[2])
            fail($sformatf("resident head read: context %0d %s should be listed", heads[p][k], wstr(w)));
        end
      for (int p = 0; p < 4; p++)
        for (int k = 0; k < 8; k++)
          doorbell(heads[p][k], 16'h6100 + 16'(16 * p + k));
      wait_quiet(20);
      for (int p = 0; p < 4; p++)
        for (int k = 0; k < 8; k++) begin
          check_ctx(heads[p][k], CMP_MASK, "doorbell on a resident head", w);
          if (w[30:15] != 16'h6100 + 16'(16 * p + k))
            fail($sformatf("doorbell on a resident head: context %0d %s did not take the stream", heads[p][k],
                           wstr(w)));
        end
      host_return(0, 255);
      for (int p = 1; p < 4; p++)
        host_return(p, need[p]);
      check_rest("resident heads granted", 1'b1);
      for (int p = 0; p < 4; p++)
        for (int k = 0; k < 8; k++)
          if (burst_len[heads[p][k]] - earlier[p][k] != credits[(k + p) % 8])
            fail($sformatf("resident heads granted: context %0d got %0d packets", heads[p][k],
                           burst_len[heads[p][k]] - earlier[p][k]));
      for (int p = 0; p < 4; p++) begin
        if (p > 0 && hret_total[p] != host_used[p])
          fail($sformatf("resident heads granted: port %0d keeps %0d host credits", p, hret_total[p] - host_used[p]));
        for (int t = 0; t < 64; t++)
          if (inflight[p][t])
            complete(p, t, 0);
      end
      check_rest("resident heads completed", 1'b1);
    end

    // A stream of ACKs keeps one resident head busy while its neighbours in
    // the bulk list rotate. Port 2 has no host credits yet, so every head is
    // listed before the first grant.
    begin
      int h;
      int others [$];
      h = ctx_of(40, 8);
      ctx_write(h, mkw(S_READY, 2, 0, 1, 0, 16'h00D0, 1, 0));
      for (int k = 0; k < 11; k++) begin
        int ctx;
        ctx = ctx_of(41 + k, 1 + k % 7);
        if (bank_of(ctx) == bank_of(h))
          ctx = ctx_of(41 + k, 2 + k % 7);
        ctx_write(ctx, mkw(S_READY, 2, 0, 0, 0, 16'h00D1 + k, 1, 0));
        others.push_back(ctx);
      end
      send_hdr(2, mkh(0, h, 1, 20, 0));
      foreach (others[k])
        send_hdr(2, mkh(0, others[k], 2 * k, 6, 0));
      wait_quiet(24);
      expect_listed(h, 1'b1, "head beside rotating chains");
      for (int i = 0; i < 40; i++)
        send_hdr(2, mkh(0, h, i, 3 + i % 20, 0));
      wait_cycles(20);
      te_on = 1'b1;
      host_return(2, 255);
      check_rest("events on a head beside rotating chains", 1'b1);
      te_on = 1'b0;
      check_ctx(h, CMP_MASK, "events on a head beside rotating chains", w);
      foreach (others[k])
        check_ctx(others[k], CMP_MASK, "heads beside a busy head", w);
    end

    // staging registers
    reg_wr(A_INDEX, 32'hFFFF_F5A5);
    expect_reg(A_INDEX, 32'h7FF, 32'h5A5, "CTX_INDEX");
    reg_wr(A_LO, 32'hDEAD_BEEF);
    reg_wr(A_HI | 12'h2, 32'h1234_C0DE);
    expect_reg(A_LO, 32'hFFFF_FFFF, 32'hDEAD_BEEF, "CTX_DATA_LO");
    expect_reg(A_HI, 32'hFFFF, 32'h0000_C0DE, "CTX_DATA_HI");
    stage_valid = 1'b0;

    // undefined addresses
    for (int i = 0; i < 10; i++) begin
      logic [11:0] a;
      a = i == 0 ? 12'h014 : i == 1 ? 12'h018 : i == 2 ? 12'h01C : i == 3 ? 12'h068 : i == 4 ? 12'h06C :
          i == 5 ? 12'h070 : i == 6 ? 12'h080 : i == 7 ? 12'h100 : i == 8 ? 12'h7F0 : 12'hFFC;
      reg_wr(a, 32'hFFFF_FFFF);
      expect_reg(a, 32'hFFFF_FFFF, 32'h0, $sformatf("undefined address %h", a));
    end
    expect_reg(A_INDEX, 32'h7FF, 32'h5A5, "CTX_INDEX after undefined writes");
    expect_reg(A_LO, 32'hFFFF_FFFF, 32'hDEAD_BEEF, "CTX_DATA_LO after undefined writes");

    // context words through the window
    for (int i = 0; i < 24; i++) begin
      int st;
      ctx = ctx_of(rndr(64), 1 + rndr(31));
      while (known[ctx])
        ctx = ctx_of(rndr(64), 1 + rndr(31));
      st = rndr(4);
      w = mkw(st, rndr(4), rndr(2), rndr(16), st == S_READY ? 0 : rndr(32), rndr(65536), rndr(2), rndr(32));
      ctx_write(ctx, w);
      cs.push_back(ctx);
    end
    foreach (cs[i])
      check_ctx(cs[i], 48'hFFFF_FFFF_FFFF, "context window", w);

    // other commands do nothing
    x = cs[0];
    reg_wr(A_INDEX, 32'(x));
    reg_wr(A_LO, 32'h1111_1111);
    reg_wr(A_HI, 32'h2222);
    reg_wr(A_CMD, 32'd0);
    reg_wr(A_CMD, 32'd3);
    reg_wr(A_CMD, 32'hFFFF_FFFF);
    reg_wr(A_CMD, 32'h0001_0002);
    expect_reg(A_LO, 32'hFFFF_FFFF, 32'h1111_1111, "CTX_DATA_LO after other commands");
    expect_reg(A_HI, 32'hFFFF, 32'h2222, "CTX_DATA_HI after other commands");
    stage_valid = 1'b0;
    check_ctx(x, 48'hFFFF_FFFF_FFFF, "context after other commands", w);

    // counts follow states, ports and the events that change them
    check_rest("register contexts");
    foreach (cs[i]) begin
      logic [47:0] v;
      v = cand_w[cs[i]][0];
      if (i % 3 == 0)
        ctx_write(cs[i], mkw(S_PARK, (int'(v[4:3]) + 1) % 4, v[5], v[9:6], 0, v[30:15], 0, v[47:43]));
      else if (i % 3 == 1)
        ctx_write(cs[i], mkw(S_READY, int'(v[4:3]), v[5], v[9:6], 0, v[30:15], 0, v[47:43]));
    end
    check_rest("register counts");
    foreach (cs[i]) begin
      int p;
      p = int'(cand_w[cs[i]][0][4:3]);
      if (cand_w[cs[i]][0][1:0] == 2'(S_PARK))
        send_hdr(p, mkh(2, cs[i], 0, 0, 0));
      else if (cand_w[cs[i]][0][1:0] == 2'(S_READY))
        send_hdr(p, mkh(1, cs[i], 0, 0, 0));
      else
        send_hdr(p, mkh(0, cs[i], 4, 4, 0));
    end
    for (int p = 0; p < 4; p++)
      reg_wr(A_PARKED + 12'(4 * p), 32'hFFF);
    check_rest("event counts", 1'b1);
    foreach (cs[i])
      check_ctx(cs[i], CMP_MASK, "event counts", w);

    // disabled contexts drop events, and DROPPED clears on a write
    ctx = cs[1];
    ctx_write(ctx, '0);
    send_hdr(0, mkh(0, ctx, 1, 1, 0));
    send_hdr(1, mkh(1, ctx, 0, 0, 0));
    send_hdr(2, mkh(2, ctx, 0, 3, 0));
    doorbell(ctx, 16'h7777);
    send_hdr(3, mkh(3, cs[2], 0, 0, 0));
    send_hdr(3, mkh(0, ctx_of(3, 0), 0, 0, 0));
    dq.push_back({16'h0, 8'd70, 8'd4});
    dq.push_back({16'h0, 8'd7, 8'd0});
    dq.push_back({16'h0, 8'd7, 8'd40});
    check_rest("drops", 1'b1);
    reg_wr(A_DROPPED, 32'h0);
    exp_dropped = 0;
    expect_reg(A_DROPPED, 32'hFFFF, 0, "DROPPED after a write");

    // host credits saturate, and STALE_CPL counts and clears
    host_return(1, 31 * 9);
    wait_mq_empty();
    expect_reg(A_HOST + 12'h4, 32'hFF, 255, "HOST_CREDITS saturated");
    hret_total[1] = host_used[1] + 255;
    host_saturated[1] = 1'b0;
    hr_n[1] = 0;
    host_return(0, 7);
    host_return(0, 0);
    complete(2, 9, 0);
    complete(1, 63, 1);
    check_rest("host and stale", 1'b1);
    reg_wr(A_STALE, 32'h1234);
    exp_stale = 0;
    expect_reg(A_STALE, 32'hFFFF, 0, "STALE_CPL after a write");

    // IN_FLIGHT follows bursts
    x = cs[4];
    ctx_write(x, mkw(S_READY, 0, 0, 0, 0, 16'h5555, 1, 0));
    send_hdr(0, mkh(0, x, 0, 6, 0));
    check_rest("in flight", 1'b1);
    expect_reg(A_FLIGHT, 32'h7F, 6, "IN_FLIGHT0 with six bursts");
    for (int t = 0; t < 64; t++)
      if (inflight[0][t])
        complete(0, t, 0);
    check_rest("in flight done", 1'b1);

    // a register write and an event on one context
    for (int i = 0; i < 6; i++) begin
      logic [47:0] old_word;
      logic [47:0] new_word;
      x = cs[6 + i];
      old_word = mkw(S_IDLE, 2, 0, 3, 1, 16'h4444, 0, 2);
      ctx_write(x, old_word);
      new_word = mkw(S_IDLE, 2, 0, 3, 9, 16'h4545, 0, 4);
      reg_wr(A_INDEX, 32'(x));
      reg_wr(A_LO, new_word[31:0]);
      reg_wr(A_HI, {16'h0, new_word[47:32]});
      stage_valid = 1'b0;
      lat_wcyc = -1;
      send_hdr(2, mkh(0, x, 17, 13, 0), 0, 1);
      wait_lat_write();
      wait_cycles(i);
      reg_wr(A_CMD, 32'd2);
      wait_quiet(30);
      ctx_read(x, w);
      if ((w & CMP_MASK) != (new_word & CMP_MASK) &&
          (w & CMP_MASK) != ({5'd17, new_word[42:15], 5'd13, new_word[9:0]} & CMP_MASK))
        fail($sformatf("register write against an ACK: context %0d reads %s", x, wstr(w)));
      set_word(x, w & ~48'h4);
    end
    check_rest("registers", 1'b1);
  endtask

  // ---------------------------------------------------------------- core reset

  task automatic t_corereset();
    int p_old;
    int t_old;
    int credits_before;
    int credits_after;
    logic [31:0] d;
    logic [47:0] w;
    int ctxs [$];
    watchdog = 16000;

    for (int p = 0; p < 4; p++) begin
      setup_set(p, 8 * p, 4, 1, 3, 3, 25);
      setup_idle(p, 8 * p + 6, 20);
      host_return(p, 255);
    end
    foreach (known_list[i])
      ctxs.push_back(known_list[i]);
    te_on = 1'b1;
    te_lat_min = 30;
    te_lat_max = 80;
    te_fixed_status = 1'b0;
    te_re_pct = 10;
    auto_host = 1'b1;
    auto_host_floor = 150;
    ready_mode = 2;
    ready_pct = 80;
    wait_mq_empty();
    gen_mode = 1;
    for (int p = 0; p < 4; p++)
      gen_on[p] = 1'b1;
    for (int i = 0; i < 500; i++) begin
      if (rndr(100) < 5)
        doorbell(ctxs[rndr(ctxs.size())], rndr(65536));
      @(posedge core_clk);
    end
    while (!burst_valid || inflight_n[0] + inflight_n[1] + inflight_n[2] + inflight_n[3] < 8)
      @(posedge core_clk);

    // a tag in flight, to complete new_word the reset
    p_old = -1;
    for (int p = 0; p < 4; p++)
      for (int t = 0; t < 64; t++)
        if (inflight[p][t] && p_old < 0) begin
          p_old = p;
          t_old = t;
        end

    // reset in mid-traffic, with a doorbell, a completion and a register write waiting
    first_db = -1;
    first_cpl = -1;
    first_ack = -1;
    credit_quiet_from = NEVER;
    credit_quiet_to = NEVER;
    fork
      pulse_core_reset(6);
      begin
        wait_cycles(16);
        credit_quiet_from = cyc;
        credits_before = credits_total[0] + credits_total[1] + credits_total[2] + credits_total[3];
      end
      begin
        wait_cycles(5);
        dq.delete();
        dq.push_back({16'h3333, 8'(ctxs[0] >> 5), 8'(ctxs[0] & 31)});
        mq.push_back({21'h0, 2'd1, 6'(t_old), 2'(p_old), 1'b0});
        reg_wr(A_INDEX, 32'h0000_0123);
      end
    join
    credit_quiet_to = core_rise + 250;
    credits_after = credits_total[0] + credits_total[1] + credits_total[2] + credits_total[3];
    if (first_db < 0 || first_db - core_rise < 257 || first_db - core_rise > 300)
      fail($sformatf("doorbell after the core reset taken at %0d cycles from its release", first_db - core_rise));
    if (first_cpl < 0 || first_cpl - core_rise < 257 || first_cpl - core_rise > 300)
      fail($sformatf("completion after the core reset taken at %0d cycles from its release", first_cpl - core_rise));
    if (first_ack < 0 || first_ack - core_rise < 258 || first_ack - core_rise > 300)
      fail($sformatf("register access after the core reset acknowledged at %0d cycles from its release",
                     first_ack - core_rise));
    expect_reg(A_INDEX, 32'h7FF, 32'h123, "CTX_INDEX written in the first cycle after the reset");
    expect_reg(A_STATUS, 32'h1F01, {19'h0, 5'(fifo_depth), 8'h01}, "STATUS after the core reset");

    // headers held in the FIFOs are dropped against disabled contexts
    wait_cycles(100);
    gen_stop();
    ready_mode = 1;
    te_on = 1'b0;
    auto_host = 1'b0;
    wait_quiet(40);
    dropped_exact = 1'b0;
    begin
      int dropped_hdr;
      dropped_hdr = credits_total[0] + credits_total[1] + credits_total[2] + credits_total[3] - credits_before;
      $display("core reset: %0d headers taken after the sweep", dropped_hdr);
      expect_reg(A_DROPPED, 32'hFFFF, 32'(dropped_hdr + 1), "DROPPED after the core reset");
    end
    check_rest("core reset", 1'b1);
    foreach (ctxs[i])
      check_ctx(ctxs[i], 48'hFFFF_FFFF_FFFF, "context after the core reset", w);

    // traffic again from the new state
    reg_wr(A_DROPPED, 32'h0);
    exp_dropped = 0;
    dropped_exact = 1'b1;
    for (int p = 0; p < 4; p++) begin
      gen_n[p] = 0;
      gen_idle_n[p] = 0;
      setup_set(p, 8 * p + 1, 3, 2, 3, 3, 0);
      setup_idle(p, 8 * p + 7, 21);
      host_return(p, 200);
    end
    te_on = 1'b1;
    te_fixed_status = 1'b1;
    te_status = 0;
    te_lat_min = 10;
    te_lat_max = 30;
    wait_mq_empty();
    gen_mode = 1;
    for (int p = 0; p < 4; p++)
      gen_on[p] = 1'b1;
    wait_cycles(400);
    gen_stop();
    check_rest("after the core reset", 1'b1);
    check_some("after the core reset", 12);
  endtask

  // ---------------------------------------------------------------- link reset

  task automatic t_linkreset();
    int bursts_before;
    int parked [4];
    logic [47:0] w;
    int t;
    watchdog = 16000;
    for (int p = 0; p < 4; p++) begin
      setup_set(p, 8 * p, 2, 2, 2, 0, 0);
      for (int k = 0; k < 4; k++)
        setup_idle(p, 8 * p + 3 + k, 10 + k);
      parked[p] = ctx_of(8 * p + 7, 25);
      ctx_write(parked[p], mkw(S_PARK, p, 0, 3, 0, 16'h9000 + p, 1, 0));
      host_return(p, 255);
    end
    te_on = 1'b1;
    te_lat_min = 10;
    te_lat_max = 30;
    te_fixed_status = 1'b1;
    te_status = 0;
    auto_host = 1'b1;
    auto_host_floor = 150;
    wait_mq_empty();
    gen_mode = 2;
    gen_nump = 31;
    for (int p = 0; p < 4; p++)
      gen_on[p] = 1'b1;
    wait_cycles(300);

    // link reset with streams running
    bursts_before = bursts_total;
    pulse_link_reset(40);
    if (bursts_total - bursts_before < 20)
      fail($sformatf("only %0d bursts while in link reset; the core state should carry on", bursts_total - bursts_before));
    gen_stop();
    for (int p = 0; p < 4; p++)
      send_hdr(p, mkh(2, parked[p], 0, 2, 0), 0, p == 1 ? 1 : 0);
    lat_ctx = parked[1];
    lat_wcyc = -1;
    lat_result = -1;
    t = lcyc;
    while (lq_size(0) + lq_size(1) + lq_size(2) + lq_size(3) > 0 && lcyc - t < 40)
      @(posedge link_clk);
    for (int p = 0; p < 4; p++)
      if (sent_epoch[p] != 1 || credits_epoch[p] > fifo_depth)
        fail($sformatf("port %0d after the link reset: %0d headers sent, %0d credits", p, sent_epoch[p], credits_epoch[p]));
    $display("link reset: first header sent %0d link cycles after the release", lcyc - link_rise_l);
    if (lcyc - link_rise_l > 12)
      fail("no credit within 12 link cycles of the link reset release");
    wait_cycles(30);
    if (lat_result < 0 || lat_result > 40)
      fail($sformatf("ERDY after the link reset reached the burst port in %0d cycles", lat_result));
    lat_ctx = -1;
    for (int p = 0; p < 4; p++)
      gen_on[p] = 1'b1;
    wait_cycles(200);
    gen_stop();
    check_rest("link reset", 1'b1);
    check_known("link reset");

    // link reset with the FIFOs full
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < fifo_depth + 4; i++)
        send_hdr(p, mkh(0, gen_idle[p][rndr(4)], rndr(32), rndr(32), 0));
    for (int i = 0; i < 24; i++)
      doorbell(gen_idle[rndr(4)][rndr(4)], rndr(65536));
    wait_cycles(12);
    pulse_link_reset(3);
    check_rest("link reset with full FIFOs");
    check_known("link reset with full FIFOs");
    for (int p = 0; p < 4; p++)
      gen_on[p] = 1'b1;
    wait_cycles(150);
    gen_stop();
    check_rest("after the link resets", 1'b1);
  endtask

  // ---------------------------------------------------------------- directed case files

  logic [127:0] case_mem [0:4095];

  task automatic run_case(string file);
    logic [47:0] mask;
    int base_cnt [NCTX];
    int base_len [NCTX];
    int line;
    for (int i = 0; i < 4096; i++)
      case_mem[i] = '0;
    $readmemh(file, case_mem);
    if (case_mem[0] == '0) begin
      fail($sformatf("case file %s is missing or empty", file));
      return;
    end
    for (int c = 0; c < NCTX; c++) begin
      base_cnt[c] = burst_cnt[c];
      base_len[c] = burst_len[c];
    end
    mask = 48'hFFFF_FFFF_FFFF;
    $display("case %s", file);
    for (line = 0; line < 4096; line++) begin
      logic [7:0] op;
      logic [23:0] a;
      logic [31:0] c;
      logic [63:0] b;
      {op, a, c, b} = case_mem[line];
      case (op)
        8'h00: break;
        8'h01: begin
          send_hdr(int'(a[1:0]), b[39:0]);
          wait_link_drained();
        end
        8'h02: begin
          dq.push_back(b[31:0]);
          while (dq.size() > 0)
            @(posedge core_clk);
        end
        8'h03: begin
          mq.push_back(b[31:0]);
          wait_mq_empty();
        end
        8'h04: begin
          reg_wr(a[11:0], b[31:0]);
          case_reg_write(a[11:0], b[31:0]);
        end
        8'h05: wait_cycles(int'(a));
        8'h06: wait_quiet(int'(a));
        8'h07: ctx_write(int'(a[10:0]), b[47:0]);
        8'h08: begin
          logic [47:0] w;
          retire(int'(a[10:0]), 1'b1);
          ctx_read(int'(a[10:0]), w);
          if ((w & mask) != (b[47:0] & mask))
            fail($sformatf("%s line %0d: context %0d reads %s, expected %s under mask %h", file, line + 2,
                           a[10:0], wstr(w), wstr(b[47:0]), mask));
          bench_expect(int'(a[10:0]), w, $sformatf("%s line %0d", file, line + 2));
        end
        8'h09: mask = b[47:0];
        8'h0A: begin
          logic [31:0] d;
          reg_rd(a[11:0], d);
          if (d != b[31:0])
            fail($sformatf("%s line %0d: register %h reads %h, expected %h", file, line + 2, a[11:0], d, b[31:0]));
        end
        8'h0B: begin
          te_on = a != 0;
          te_lat_min = int'(a);
          te_lat_max = int'(a);
          te_fixed_status = 1'b1;
          te_status = int'(c[1:0]);
        end
        8'h0C: begin
          ready_mode = int'(a) > 2 ? 2 : int'(a);
          ready_pct = int'(c);
        end
        8'h0D: begin
          int ctx;
          ctx = int'(a[10:0]);
          if (burst_cnt[ctx] - base_cnt[ctx] != int'(b[15:0]) || burst_len[ctx] - base_len[ctx] != int'(b[31:16]))
            fail($sformatf("%s line %0d: context %0d had %0d bursts of %0d packets, expected %0d of %0d", file,
                           line + 2, ctx, burst_cnt[ctx] - base_cnt[ctx], burst_len[ctx] - base_len[ctx], b[15:0],
                           b[31:16]));
        end
        8'h0E: begin
          mq.push_back({16'h0, b[4:0], 8'h0, a[1:0], 1'b1});
          wait_mq_empty();
        end
        default: fail($sformatf("%s line %0d: unknown command %h", file, line + 2, op));
      endcase
    end
  endtask

  // the bench's own candidates must hold the word read as well
  task automatic bench_expect(int ctx, logic [47:0] w, string what);
    int keep;
    keep = 0;
    for (int c = 0; c < cand_n[ctx]; c++)
      if ((cand_w[ctx][c] & CMP_MASK) == (w & CMP_MASK)) begin
        cand_w[ctx][keep] = cand_w[ctx][c];
        cand_m[ctx][keep] = cand_m[ctx][c];
        keep++;
      end
    if (keep == 0) begin
      fail($sformatf("%s: context %0d reads %s, which fits none of the bench's states", what, ctx, wstr(w)));
      for (int c = 0; c < cand_n[ctx]; c++)
        $display("  expected %s", wstr(cand_w[ctx][c]));
      set_word(ctx, w & ~48'h4);
    end else begin
      cand_n[ctx] = keep;
    end
  endtask

  // staged context writes and counter clears in a case file
  logic [47:0] case_stage = '0;
  int case_index = 0;

  task automatic case_reg_write(logic [11:0] addr, logic [31:0] data);
    stage_valid = 1'b0;
    case (addr & 12'hFFC)
      A_INDEX: case_index = int'(data[10:0]);
      A_LO: case_stage[31:0] = data;
      A_HI: case_stage[47:32] = data[15:0];
      A_CMD: if (data == 2) begin
        retire(case_index, 1'b1);
        set_word(case_index, case_stage);
      end else if (data == 1) begin
        case_stage = '0;
      end
      A_DROPPED: begin
        exp_dropped = 0;
        dropped_exact = 1'b1;
      end
      A_STALE: exp_stale = 0;
      default: ;
    endcase
  endtask

  task automatic reset_bench_state();
    te_on = 1'b0;
    te_fixed_status = 1'b1;
    te_status = 0;
    te_re_pct = 0;
    te_spread = 1'b0;
    ready_mode = 1;
    auto_host = 1'b0;
    for (int p = 0; p < 4; p++) begin
      auto_host_port[p] = 1'b1;
      gen_on[p] = 1'b0;
      gen_n[p] = 0;
      gen_idle_n[p] = 0;
    end
    gen_mode = 0;
    foreach (known_list[i])
      known[known_list[i]] = 1'b0;
    known_list.delete();
  endtask

  // ------------------------------------------------------------------
  // main

  initial begin : main
    int seed;
    string variant;
    for (int c = 0; c < NCTX; c++) begin
      pn[c] = 0;
      cand_n[c] = 1;
      cand_w[c][0] = '0;
      cand_m[c][0] = '0;
      in_pend_list[c] = 1'b0;
      known[c] = 1'b0;
      burst_cnt[c] = 0;
      burst_len[c] = 0;
      last_burst_cyc[c] = 0;
      busy[c] = 1'b0;
      rem[c] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      hdr_data[p] = 40'h0;
      lq_head[p] = 0;
      lq_tail[p] = 0;
      lq_wait[p] = 0;
      lcredit[p] = 0;
      credits_total[p] = 0;
      credits_epoch[p] = 0;
      credits_since[p] = 0;
      sent_epoch[p] = 0;
      popped_epoch[p] = 0;
      hdr_pending_id[p] = -1;
      hdr_pending_tag[p] = 0;
      gen_on[p] = 1'b0;
      gen_n[p] = 0;
      gen_idle_n[p] = 0;
      hret_total[p] = 0;
      host_used[p] = 0;
      hr_n[p] = 0;
      host_saturated[p] = 1'b0;
      inflight_n[p] = 0;
      hq_credits[p] = 0;
      port_bursts[p] = 0;
      win_port[p] = 0;
      min_lcredit[p] = 1000;
      sent_total[p] = 0;
      for (int t = 0; t < 64; t++)
        inflight[p][t] = 1'b0;
    end
    for (int i = 0; i < NTE; i++)
      te_used[i] = 1'b0;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    void'(rnd());
    rotation_variant = seed % 3;
    if ($value$plusargs("rotation_variant=%s", variant))
      case (variant)
        "a": rotation_variant = 0;
        "b": rotation_variant = 1;
        "c": rotation_variant = 2;
        "d": rotation_variant = 3;
        default: fail($sformatf("unknown rotation variant %s", variant));
      endcase

    power_on();
    if ($value$plusargs("case=%s", case_file)) begin
      run_case(case_file);
      check_rest("end of the directed case", 1'b1);
      pulse_core_reset(4);
      x_expect_reg(A_STATUS, 32'h1, 32'h1, "STATUS after the directed case");
      reset_bench_state();
    end
    case (test_name)
      "workload": t_workload();
      "rotation": t_rotation();
      "stream_one": t_stream_one();
      "stream_two": t_stream_two();
      "latency": t_latency();
      "park_revive": t_park_revive();
      "same_endpoint": t_hotbank();
      "collisions": t_collide();
      "credits": t_credit();
      "backpressure": t_backpressure();
      "registers": t_regs();
      "reset_core": t_corereset();
      "reset_link": t_linkreset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cyc);
    finishing = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL [%s] %0d errors", test_name, errors);
    $finish;
  end

endmodule
