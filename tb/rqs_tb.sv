// ============================================================================
// rqs_tb.sv  Self-checking top-level testbench of the scheduler
// ============================================================================

`timescale 1ns/1ps

module rqs_tb;
  import rqs_tb_pkg::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================
  real  clk_period_ns;
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  initial begin
    clk_period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk = 1'b0;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The ring clock starts out of phase, since the two clocks are asynchronous.
  initial begin
    ring_clk = 1'b0;
    #0.37;
    forever begin
      #2.5;
      ring_clk = ~ring_clk;
    end
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================
  logic         ing_valid;
  logic [63:0]  ing_desc;
  logic         ing_ready;
  logic         cpl_valid;
  logic [39:0]  cpl_msg;
  logic         cpl_ready;
  logic [7:0]   dsp_valid;
  logic [63:0]  dsp_msg [NUM_SLICES];
  logic [7:0]   dsp_ready;
  logic         ring_in_valid;
  logic         ring_in_first;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_first;
  logic [31:0]  ring_out_data;
  logic         scan_en;
  logic [143:0] scan_in;
  logic [143:0] scan_out;

  rqs_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .ing_valid      (ing_valid),
    .ing_desc       (ing_desc),
    .ing_ready      (ing_ready),
    .cpl_valid      (cpl_valid),
    .cpl_msg        (cpl_msg),
    .cpl_ready      (cpl_ready),
    .dsp0_valid     (dsp_valid[0]),
    .dsp0_msg       (dsp_msg[0]),
    .dsp0_ready     (dsp_ready[0]),
    .dsp1_valid     (dsp_valid[1]),
    .dsp1_msg       (dsp_msg[1]),
    .dsp1_ready     (dsp_ready[1]),
    .dsp2_valid     (dsp_valid[2]),
    .dsp2_msg       (dsp_msg[2]),
    .dsp2_ready     (dsp_ready[2]),
    .dsp3_valid     (dsp_valid[3]),
    .dsp3_msg       (dsp_msg[3]),
    .dsp3_ready     (dsp_ready[3]),
    .dsp4_valid     (dsp_valid[4]),
    .dsp4_msg       (dsp_msg[4]),
    .dsp4_ready     (dsp_ready[4]),
    .dsp5_valid     (dsp_valid[5]),
    .dsp5_msg       (dsp_msg[5]),
    .dsp5_ready     (dsp_ready[5]),
    .dsp6_valid     (dsp_valid[6]),
    .dsp6_msg       (dsp_msg[6]),
    .dsp6_ready     (dsp_ready[6]),
    .dsp7_valid     (dsp_valid[7]),
    .dsp7_msg       (dsp_msg[7]),
    .dsp7_ready     (dsp_ready[7]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Run state and fault reporting
  // ===========================================================================
  string test_name;
  int    now;
  int    watchdog_cycles;
  int    error_count;
  string first_error;
  bit    checks_on;
  bit    trace_on;
  int    log_slice;
  int    log_from;
  int    log_to;

  function automatic void fail(input string text);
    error_count++;
    if (error_count <= 40) begin
      $display("[%0d] ERROR %s", now, text);
    end
    if (first_error == "") begin
      first_error = text;
    end
  endfunction

  function automatic void note(input string text);
    $display("[%0d] %s", now, text);
  endfunction

  // Event log of one slice, for debugging
  function automatic void log_event(input int k, input string text);
    if (k == log_slice && now >= log_from && now <= log_to) begin
      $display("[%0d] slice %0d %s", now, k, text);
    end
  endfunction

  // ===========================================================================
  // Entries: one per descriptor offered at ingress
  // ===========================================================================
  logic [31:0] e_tag        [MAX_ENTRIES];
  logic [63:0] e_desc       [MAX_ENTRIES];
  int          e_state      [MAX_ENTRIES];
  int          e_home       [MAX_ENTRIES];
  int          e_where      [MAX_ENTRIES];
  int          e_method     [MAX_ENTRIES];
  int          e_gap        [MAX_ENTRIES];
  int          e_seq        [MAX_ENTRIES];
  int          e_order      [MAX_ENTRIES];
  int          e_accept     [MAX_ENTRIES];
  int          e_yield_time [MAX_ENTRIES];
  int          e_cost_lo    [MAX_ENTRIES];
  int          e_cost_hi    [MAX_ENTRIES];
  int          e_class      [MAX_ENTRIES];
  int          e_dispatches [MAX_ENTRIES];
  int          e_slice      [MAX_ENTRIES];
  int          e_core       [MAX_ENTRIES];
  int          e_decide_lo  [MAX_ENTRIES];
  int          e_decide_hi  [MAX_ENTRIES];
  int          e_first_pin  [MAX_ENTRIES];
  int          e_run_lo     [MAX_ENTRIES];
  int          e_run_hi     [MAX_ENTRIES];
  bit          e_preempted  [MAX_ENTRIES];
  bit          e_stolen     [MAX_ENTRIES];
  bit          e_hold       [MAX_ENTRIES];
  string       e_fault      [MAX_ENTRIES][2];
  int          e_fault_hi   [MAX_ENTRIES][2];
  int          e_fault_from [MAX_ENTRIES][2];
  int          e_start      [MAX_ENTRIES];
  int          e_leave      [MAX_ENTRIES];
  int          e_msg_serial [MAX_ENTRIES];
  int          msg_serial;
  int          entry_count;
  int          tag_index    [logic [31:0]];
  int          waiting      [$];

  // ===========================================================================
  // Host cores
  // ===========================================================================
  int h_call        [NUM_CORES];
  int h_call_id     [NUM_CORES];
  int h_start       [NUM_CORES];
  bit h_done        [NUM_CORES];
  int h_free        [NUM_CORES];
  int h_record      [NUM_CORES];
  int h_record_time [NUM_CORES];

  // Scheduled completions
  int ev_time    [$];
  int ev_entry   [$];
  int ev_core    [$];
  int ev_kind    [$];
  int ev_call    [$];
  int ev_measure [$];

  // Completion port queue
  logic [39:0] cq_msg   [$];
  int          cq_entry [$];
  int          cq_core  [$];

  // Host rules per method
  int  m_run     [256];
  int  m_yield   [256];
  int  m_measure [256];
  bit  draining;

  // ===========================================================================
  // Configuration models
  // ===========================================================================
  logic [31:0] mw          [NUM_SLICES][256];
  logic [31:0] mw_old      [NUM_SLICES][256];
  int          mw_change   [NUM_SLICES][256];
  bit          mw_volatile [NUM_SLICES][256];
  int          bin_base    [NUM_SLICES];
  logic [15:0] enable_now  [NUM_SLICES];
  logic [15:0] enable_old  [NUM_SLICES];
  int          enable_from [NUM_SLICES];
  int          enable_to   [NUM_SLICES];
  int          remap       [8];

  // ===========================================================================
  // Counters kept by the bench
  // ===========================================================================
  int cnt_enq       [NUM_SLICES];
  int cnt_stolen_in [NUM_SLICES];
  int cnt_dsp       [NUM_SLICES];
  int cnt_pre       [NUM_SLICES];
  int cnt_steal     [NUM_SLICES];
  int drop_cpl      [NUM_SLICES];
  int cnt_ing;
  int cnt_cpl;
  int total_preempts;
  int total_steals;
  int total_yields;

  // ===========================================================================
  // Dispatch port state
  // ===========================================================================
  int          call_expected [NUM_SLICES];
  int          seq_next      [NUM_SLICES];
  int          frontier      [NUM_SLICES];
  int          requeue_next  [NUM_SLICES];
  bit          held_valid    [NUM_SLICES];
  bit          held_xfer     [NUM_SLICES];
  logic [63:0] held_msg      [NUM_SLICES];
  int          first_pin     [NUM_SLICES];
  bit          first_clean   [NUM_SLICES];
  bit          clean         [NUM_SLICES];
  int          clean_since   [NUM_SLICES];
  int          ready_low_at  [NUM_SLICES];
  int          ready_mode    [NUM_SLICES];
  int          ready_percent [NUM_SLICES];
  int          last_message  [NUM_SLICES];
  logic [31:0] expect_tag    [NUM_SLICES][$];
  int          expect_kind   [NUM_SLICES][$];
  logic [31:0] given_tag     [NUM_SLICES][$];
  bit          steals_expected;
  int          steals_accounted;

  // Stall history for visibility bounds
  bit stall_risk [MAX_CYCLES];
  int stall_sum  [MAX_CYCLES];
  bit cpl_risk   [MAX_CYCLES];
  int cpl_sum    [MAX_CYCLES];

  // Steal history: cycles in which a slice could have sent a steal request,
  // and cycles in which it could have given an entry to its partner
  bit idle_maybe  [NUM_SLICES][MAX_CYCLES];
  int request_sum [NUM_SLICES][MAX_CYCLES];
  int give_sum    [NUM_SLICES][MAX_CYCLES];
  int request_horizon;

  // Order faults, judged at the end of the run
  int    verdict_entry  [$];
  int    verdict_home   [$];
  bit    verdict_stolen [$];
  int    verdict_start  [$];
  int    verdict_hi     [$];
  int    verdict_from   [$];
  int    verdict_stop   [$];
  string verdict_text   [$];
  int    home_slice     [$];
  int    home_start     [$];
  int    home_stop      [$];
  int    faults_set_aside;

  // ===========================================================================
  // Ingress and completion drivers
  // ===========================================================================
  int  ingress_queue [$];
  int  ing_current;
  int  ing_gap_count;
  bit  cpl_offer;
  int  cpl_current_entry;
  int  cpl_current_core;

  // Ingress measurement window
  bit  window_on;
  int  window_first;
  int  window_last;
  int  window_accepted;

  // Reset tracking
  int  reset_asserted_at;
  int  reset_released_at;
  bit  reset_seen;
  int  ready_after_reset;
  int  latency_worst;
  bit  latency_on;

  // ===========================================================================
  // Small helpers
  // ===========================================================================
  function automatic int max2(input int a, input int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int min2(input int a, input int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int clamp_cost(input int cost);
    if (cost < 0) begin
      return 0;
    end
    if (cost > 32'hF_FFFF) begin
      return 32'hF_FFFF;
    end
    return cost;
  endfunction

  function automatic int partner(input int k);
    return k ^ 4;
  endfunction

  function automatic bit in_reset_window();
    if (!reset_seen) begin
      return 1'b1;
    end
    if (!rst_n) begin
      return 1'b1;
    end
    return (now - reset_released_at) <= WALK_CYCLES;
  endfunction

  // Enable state of one core over a window: 1 enabled, 0 disabled, 2 unknown.
  function automatic int enable_state(input int k, input int c, input int from, input int to);
    bit old_bit;
    bit new_bit;
    old_bit = enable_old[k][c];
    new_bit = enable_now[k][c];
    if (from > enable_to[k]) begin
      return new_bit;
    end
    if (to < enable_from[k]) begin
      return old_bit;
    end
    if (old_bit == new_bit) begin
      return new_bit;
    end
    return 2;
  endfunction

  function automatic bit timing_clean(input int t0, input int t1, input bit completion_path);
    int a;
    int b;
    a = max2(t0, 1);
    b = min2(t1, MAX_CYCLES - 1);
    if (b >= now) begin
      return 1'b0;
    end
    if (completion_path) begin
      return (cpl_sum[b] - cpl_sum[a - 1]) == 0;
    end
    return (stall_sum[b] - stall_sum[a - 1]) == 0;
  endfunction

  // Bin of an entry when it is certain.
  function automatic bit entry_bin(input int w, input int k, output int bin);
    int lo_bin;
    int hi_bin;
    lo_bin = cost_bin(e_cost_lo[w], bin_base[k]);
    hi_bin = cost_bin(e_cost_hi[w], bin_base[k]);
    bin = lo_bin;
    return lo_bin == hi_bin;
  endfunction

  // Remaining cost range of a running call at time t.
  function automatic void remaining_at(input int v, input int t, output int lo, output int hi);
    int elapsed_lo;
    int elapsed_hi;
    elapsed_lo = max2(0, t - e_decide_hi[v]);
    if (e_decide_lo[v] == UNKNOWN) begin
      elapsed_hi = NEVER;
    end else begin
      elapsed_hi = t - e_decide_lo[v];
    end
    lo = clamp_cost(e_run_lo[v] - elapsed_hi - REMAIN_SLACK);
    hi = clamp_cost(e_run_hi[v] - elapsed_lo + REMAIN_SLACK);
    if (e_run_hi[v] - elapsed_lo + REMAIN_SLACK > e_run_hi[v]) begin
      hi = e_run_hi[v];
    end
  endfunction

  // ===========================================================================
  // Method word model
  // ===========================================================================
  function automatic void widen_waiting(input int k, input int m, input logic [31:0] other);
    foreach (waiting[i]) begin
      int w;
      w = waiting[i];
      if (e_state[w] == ST_WAITING && e_home[w] == k && e_method[w] == m) begin
        e_cost_lo[w] = min2(e_cost_lo[w], int'(other[19:0]));
        e_cost_hi[w] = max2(e_cost_hi[w], int'(other[19:0]));
        if (int'(other[21:20]) != e_class[w]) begin
          e_class[w] = -1;
        end
      end
    end
  endfunction

  // Estimate after one finished sample
  function automatic int refined(input int old, input int measured);
    return clamp_cost(old + ((measured - old) >>> 3));
  endfunction

  function automatic void make_volatile(input int k, input int m);
    if (!mw_volatile[k][m]) begin
      mw_volatile[k][m] = 1'b1;
      widen_waiting(k, m, 32'h0);
      widen_waiting(k, m, 32'h000F_FFFF | (mw[k][m] & 32'h0030_0000));
    end
  endfunction

  function automatic void set_entry_cost(input int i);
    int k;
    int m;
    logic [31:0] word;
    logic [31:0] old;
    k = e_home[i];
    m = e_method[i];
    word = mw[k][m];
    old = mw_old[k][m];
    e_cost_lo[i] = int'(word[19:0]);
    e_cost_hi[i] = int'(word[19:0]);
    e_class[i] = int'(word[21:20]);
    if (mw_volatile[k][m]) begin
      e_cost_lo[i] = 0;
      e_cost_hi[i] = 32'hF_FFFF;
    end else if (now <= mw_change[k][m]) begin
      e_cost_lo[i] = min2(int'(word[19:0]), int'(old[19:0]));
      e_cost_hi[i] = max2(int'(word[19:0]), int'(old[19:0]));
      if (word[21:20] != old[21:20]) begin
        e_class[i] = -1;
      end
    end
  endfunction

  // ===========================================================================
  // Model reset (core domain)
  // ===========================================================================
  function automatic void model_core_reset();
    foreach (waiting[i]) begin
      e_state[waiting[i]] = ST_ABANDONED;
    end
    waiting.delete();
    for (int i = 0; i < entry_count; i++) begin
      if (e_state[i] == ST_RUNNING || e_state[i] == ST_RECORD || e_state[i] == ST_REQUEUED || e_state[i] == ST_WAITING) begin
        e_state[i] = ST_ABANDONED;
      end
    end
    for (int g = 0; g < NUM_CORES; g++) begin
      h_call[g] = -1;
      h_call_id[g] = 0;
      h_start[g] = 0;
      h_done[g] = 1'b0;
      h_free[g] = NEVER;
      h_record[g] = -1;
      h_record_time[g] = UNKNOWN;
    end
    ev_time.delete();
    ev_entry.delete();
    ev_core.delete();
    ev_kind.delete();
    ev_call.delete();
    ev_measure.delete();
    cq_msg.delete();
    cq_entry.delete();
    cq_core.delete();
    cpl_offer = 1'b0;
    for (int k = 0; k < NUM_SLICES; k++) begin
      for (int m = 0; m < 256; m++) begin
        mw[k][m] = 32'h0000_0400;
        mw_old[k][m] = 32'h0000_0400;
        mw_change[k][m] = UNKNOWN;
        mw_volatile[k][m] = 1'b0;
      end
      bin_base[k] = 4;
      enable_now[k] = 16'hFFFF;
      enable_old[k] = 16'hFFFF;
      enable_from[k] = UNKNOWN;
      enable_to[k] = UNKNOWN;
      cnt_enq[k] = 0;
      cnt_stolen_in[k] = 0;
      cnt_dsp[k] = 0;
      cnt_pre[k] = 0;
      cnt_steal[k] = 0;
      drop_cpl[k] = 0;
      call_expected[k] = 0;
      requeue_next[k] = 0;
      expect_tag[k].delete();
      expect_kind[k].delete();
      given_tag[k].delete();
    end
    for (int h = 0; h < 8; h++) begin
      remap[h] = h;
    end
    cnt_ing = 0;
    cnt_cpl = 0;
  endfunction

  // ===========================================================================
  // Entry creation
  // ===========================================================================
  function automatic int make_entry(input int k, input int m, input int gap);
    return make_tagged_entry(k, m, gap, tag_of(entry_count, 16'h5a3c));
  endfunction

  function automatic int make_tagged_entry(input int k, input int m, input int gap, input logic [31:0] tag);
    int i;
    int hash;
    logic [23:0] key;
    i = entry_count;
    if (i >= MAX_ENTRIES) begin
      fail("bench entry table full");
      return 0;
    end
    entry_count++;
    hash = -1;
    for (int h = 0; h < 8; h++) begin
      if (hash < 0 && remap[h] == k) begin
        hash = h;
      end
    end
    if (hash < 0) begin
      fail($sformatf("no flow hash reaches slice %0d", k));
      hash = 0;
    end
    if (tag_index.exists(tag)) begin
      fail($sformatf("bench reuses tag %h", tag));
    end
    key = key_for_hash(3'(hash), 21'($urandom));
    e_tag[i] = tag;
    e_desc[i] = {tag, 8'(m), key};
    e_state[i] = ST_OFFERED;
    e_home[i] = k;
    e_where[i] = k;
    e_method[i] = m;
    e_gap[i] = gap;
    e_dispatches[i] = 0;
    e_preempted[i] = 1'b0;
    e_stolen[i] = 1'b0;
    e_hold[i] = 1'b0;
    e_fault[i][0] = "";
    e_fault[i][1] = "";
    e_start[i] = NEVER;
    e_leave[i] = NEVER;
    e_slice[i] = -1;
    e_core[i] = -1;
    e_yield_time[i] = -1;
    e_accept[i] = -1;
    tag_index[tag] = i;
    return i;
  endfunction

  // A descriptor given by a case file.
  function automatic int make_raw_entry(input logic [63:0] desc, input int gap);
    int i;
    i = entry_count;
    if (i >= MAX_ENTRIES) begin
      fail("bench entry table full");
      return 0;
    end
    entry_count++;
    if (tag_index.exists(desc[63:32])) begin
      fail($sformatf("case reuses tag %h", desc[63:32]));
    end
    e_tag[i] = desc[63:32];
    e_desc[i] = desc;
    e_state[i] = ST_OFFERED;
    e_home[i] = remap[flow_hash(desc[23:0])];
    e_where[i] = e_home[i];
    e_method[i] = int'(desc[31:24]);
    e_gap[i] = gap;
    e_dispatches[i] = 0;
    e_preempted[i] = 1'b0;
    e_stolen[i] = 1'b0;
    e_hold[i] = 1'b0;
    e_fault[i][0] = "";
    e_fault[i][1] = "";
    e_start[i] = NEVER;
    e_leave[i] = NEVER;
    e_slice[i] = -1;
    e_core[i] = -1;
    tag_index[desc[63:32]] = i;
    return i;
  endfunction

  function automatic int send(input int k, input int m, input int gap);
    int i;
    i = make_entry(k, m, gap);
    ingress_queue.push_back(i);
    return i;
  endfunction

  function automatic int send_tagged(input int k, input int m, input logic [31:0] tag);
    int i;
    i = make_tagged_entry(k, m, 0, tag);
    ingress_queue.push_back(i);
    return i;
  endfunction

  // ===========================================================================
  // Ingress acceptance
  // ===========================================================================
  function automatic void accept_entry(input int i);
    int k;
    k = e_home[i];
    if (in_reset_window() || !checks_on) begin
      e_state[i] = ST_ABANDONED;
      return;
    end
    cnt_ing++;
    log_event(k, $sformatf("accepts tag %h method %0d seq %0d", e_tag[i], e_method[i], seq_next[k]));
    e_state[i] = ST_WAITING;
    e_accept[i] = now;
    e_start[i] = now;
    e_leave[i] = NEVER;
    e_seq[i] = seq_next[k];
    e_order[i] = seq_next[k];
    seq_next[k]++;
    cnt_enq[k]++;
    set_entry_cost(i);
    waiting.push_back(i);
    if (window_on) begin
      window_accepted++;
      window_last = now;
    end
  endfunction

  // ===========================================================================
  // Completions
  // ===========================================================================
  function automatic void schedule(input int t, input int i, input int g, input int kind, input int call, input int measure);
    ev_time.push_back(t);
    ev_entry.push_back(i);
    ev_core.push_back(g);
    ev_kind.push_back(kind);
    ev_call.push_back(call);
    ev_measure.push_back(measure);
  endfunction

  function automatic int cancel_events(input int i);
    int due;
    due = NEVER;
    for (int n = ev_time.size() - 1; n >= 0; n--) begin
      if (ev_entry[n] == i) begin
        due = ev_time[n];
        ev_time.delete(n);
        ev_entry.delete(n);
        ev_core.delete(n);
        ev_kind.delete(n);
        ev_call.delete(n);
        ev_measure.delete(n);
      end
    end
    return due;
  endfunction

  function automatic void queue_completion(input int i, input int g, input int kind, input int call, input int measure);
    cq_msg.push_back({7'(g), 1'(kind), 12'(call), 20'(measure)});
    cq_entry.push_back(i);
    cq_core.push_back(g);
  endfunction

  // Completion that matches no call, sent on purpose.
  function automatic void send_stale_completion(input int g, input int call);
    cq_msg.push_back({7'(g), 1'b0, 12'(call), 20'd10});
    cq_entry.push_back(-1);
    cq_core.push_back(g);
  endfunction

  function automatic void move_due_events();
    int n;
    n = 0;
    while (n < ev_time.size()) begin
      if (ev_time[n] <= now) begin
        int i;
        int g;
        int k;
        i = ev_entry[n];
        g = ev_core[n];
        k = g / 16;
        if (ev_kind[n] == 0 && i >= 0 && !e_preempted[i]) begin
          if (ev_measure[n] != int'(mw[k][e_method[i]][19:0])) begin
            make_volatile(k, e_method[i]);
          end
        end
        queue_completion(i, g, ev_kind[n], ev_call[n], ev_measure[n]);
        if (i >= 0 && h_call[g] == i && ev_kind[n] == 0) begin
          h_done[g] = 1'b1;
        end
        ev_time.delete(n);
        ev_entry.delete(n);
        ev_core.delete(n);
        ev_kind.delete(n);
        ev_call.delete(n);
        ev_measure.delete(n);
      end else begin
        n++;
      end
    end
  endfunction

  function automatic void completion_taken(input int i, input int g, input logic [39:0] msg);
    int k;
    k = g / 16;
    cnt_cpl++;
    log_event(k, $sformatf("completion core %0d kind %0d call %0d tag %h", g % 16, msg[32], msg[31:20], (i >= 0) ? e_tag[i] : 32'h0));
    if (i < 0) begin
      drop_cpl[k]++;
      return;
    end
    if (msg[32] == 1'b0) begin
      if (e_state[i] == ST_RUNNING) begin
        e_state[i] = ST_DONE;
        if (h_call[g] == i) begin
          h_free[g] = now + VISIBLE_CPL;
        end
      end else if (e_state[i] == ST_RECORD) begin
        e_state[i] = ST_DONE;
        if (h_record[g] == i) begin
          h_record_time[g] = now;
        end
      end else begin
        fail($sformatf("bench sent a finished completion for tag %h in state %0d", e_tag[i], e_state[i]));
      end
    end else begin
      if (e_state[i] != ST_RECORD) begin
        fail($sformatf("bench sent a yield for tag %h in state %0d", e_tag[i], e_state[i]));
      end
      e_state[i] = ST_REQUEUED;
      e_yield_time[i] = now;
      e_start[i] = now;
      e_leave[i] = NEVER;
      e_where[i] = k;
      requeue_next[k]++;
      e_order[i] = -requeue_next[k];
      waiting.push_back(i);
      total_yields++;
      if (h_record[g] == i) begin
        h_record_time[g] = now;
      end
    end
  endfunction

  // ===========================================================================
  // Order check at every message
  // ===========================================================================
  function automatic bit seen_at_decision(input int w, input int k, input int d, input bit d_fresh, input int decide_lo);
    if (e_state[w] == ST_WAITING) begin
      if (e_home[w] != k) begin
        return 1'b0;
      end
      if (e_seq[w] <= frontier[k]) begin
        return 1'b1;
      end
      if (d_fresh && e_seq[w] < e_seq[d]) begin
        return 1'b1;
      end
      if (decide_lo != UNKNOWN && e_accept[w] + VISIBLE_ENQ <= decide_lo) begin
        return timing_clean(e_accept[w] - 8, e_accept[w] + VISIBLE_ENQ, 1'b0);
      end
      return 1'b0;
    end
    if (e_state[w] == ST_REQUEUED) begin
      if (decide_lo != UNKNOWN && e_yield_time[w] + VISIBLE_CPL <= decide_lo) begin
        return timing_clean(e_yield_time[w] - 8, e_yield_time[w] + VISIBLE_CPL, 1'b1);
      end
    end
    return 1'b0;
  endfunction

  function automatic string describe(input int i);
    return $sformatf("[tag %h state %0d home %0d at %0d seq %0d order %0d accepted %0d yielded %0d cost %0d..%0d class %0d sent %0d]",
                     e_tag[i], e_state[i], e_home[i], e_where[i], e_seq[i], e_order[i], e_accept[i],
                     e_yield_time[i], e_cost_lo[i], e_cost_hi[i], e_class[i], e_dispatches[i]);
  endfunction

  // A fault names the last cycle (hi) in which the entry was certainly due
  // and the first cycle (from) after which a return through a steal would
  // excuse it. The first and the latest fault of each wait are kept.
  function automatic void add_fault(input int w, input string text, input int hi, input int from);
    int slot;
    slot = (e_fault[w][0] == "") ? 0 : 1;
    e_fault[w][slot] = text;
    e_fault_hi[w][slot] = hi;
    e_fault_from[w][slot] = from;
  endfunction

  function automatic void check_order(input int k, input int d, input bit d_fresh, input int decide_lo, input int decide_hi);
    int bin_d;
    if (!entry_bin(d, k, bin_d)) begin
      return;
    end
    foreach (waiting[n]) begin
      int w;
      int bin_w;
      int from;
      bit better;
      w = waiting[n];
      if (w == d || e_where[w] != k) begin
        continue;
      end
      if (e_state[w] != ST_WAITING && e_state[w] != ST_REQUEUED) begin
        continue;
      end
      if (!entry_bin(w, k, bin_w)) begin
        continue;
      end
      better = (bin_w < bin_d) || (bin_w == bin_d && e_order[w] < e_order[d]);
      if (better && seen_at_decision(w, k, d, d_fresh, decide_lo)) begin
        // A returned entry is appended behind whatever reached the ring first.
        from = (decide_lo == UNKNOWN) ? e_start[w] : decide_lo;
        if (bin_w == bin_d) begin
          from = min2(from, e_start[d]);
        end
        add_fault(w, $sformatf("order: slice %0d sent tag %h (bin %0d) at %0d while tag %h (bin %0d) waited; decision after %0d, frontier %0d; sent %s waiting %s",
                               k, e_tag[d], bin_d, now, e_tag[w], bin_w, decide_lo, frontier[k], describe(d), describe(w)),
                  decide_hi, from);
      end
    end
  endfunction

  // ===========================================================================
  // Preempt and dispatch rules at every message
  // ===========================================================================
  function automatic bit core_idle_at(input int g, input int t);
    return h_free[g] <= t;
  endfunction

  function automatic bit core_eligible(input int g, input int lo, input int hi);
    int v;
    int k;
    k = g / 16;
    v = h_call[g];
    if (v < 0 || e_state[v] != ST_RUNNING || h_done[g]) begin
      return 1'b0;
    end
    if (enable_state(k, g % 16, lo - 8, hi) != 1) begin
      return 1'b0;
    end
    if (h_record[g] >= 0 && (h_record_time[g] == NEVER || h_record_time[g] == UNKNOWN || h_record_time[g] + VISIBLE_CPL > lo)) begin
      return 1'b0;
    end
    return e_decide_hi[v] <= lo - 8;
  endfunction

  function automatic void check_preempt(input int k, input int d, input int c, input bit d_fresh, input int lo, input int hi);
    int g;
    int v;
    int v_lo;
    int v_hi;
    int bin_d_lo;
    int t_victim;
    g = 16 * k + c;
    v = h_call[g];
    if (enable_state(k, c, (lo == UNKNOWN) ? hi - 8 : lo - 8, hi) == 0) begin
      fail($sformatf("preempt of disabled core %0d on slice %0d", c, k));
    end
    if (h_record[g] >= 0) begin
      if (h_record_time[g] == NEVER || h_record_time[g] == UNKNOWN || h_record_time[g] + CPL_MIN > hi) begin
        fail($sformatf("preempt of core %0d on slice %0d with an unanswered preempt (tag %h)", c, k, e_tag[h_record[g]]));
      end
    end
    if (v < 0) begin
      fail($sformatf("preempt of core %0d on slice %0d, which never ran a call", c, k));
      return;
    end
    if (lo != UNKNOWN && h_free[g] <= lo) begin
      fail($sformatf("preempt of idle core %0d on slice %0d", c, k));
    end

    // Strictly lower bin
    t_victim = (lo == UNKNOWN) ? e_decide_hi[v] + 2 : max2(lo, e_decide_hi[v] + 2);
    remaining_at(v, t_victim, v_lo, v_hi);
    bin_d_lo = cost_bin(e_cost_lo[d], bin_base[k]);
    if (bin_d_lo >= cost_bin(v_hi, bin_base[k])) begin
      fail($sformatf("preempt on slice %0d core %0d: tag %h (bin %0d) is not below the victim %h (remaining at most %0d)",
                     k, c, e_tag[d], bin_d_lo, e_tag[v], v_hi));
    end

    if (lo == UNKNOWN) begin
      return;
    end

    // No idle enabled core, longest victim
    for (int c2 = 0; c2 < 16; c2++) begin
      int g2;
      g2 = 16 * k + c2;
      if (c2 != c && core_idle_at(g2, lo) && enable_state(k, c2, h_free[g2], hi) == 1) begin
        fail($sformatf("preempt on slice %0d while core %0d was idle", k, c2));
      end
      if (c2 != c && core_eligible(g2, lo, hi)) begin
        int o_lo;
        int o_hi;
        remaining_at(h_call[g2], hi, o_lo, o_hi);
        if (cost_bin(o_lo, bin_base[k]) > cost_bin(v_hi, bin_base[k])) begin
          fail($sformatf("preempt on slice %0d took core %0d (remaining at most %0d) over core %0d (at least %0d)",
                         k, c, v_hi, c2, o_lo));
        end
      end
    end
    if (e_first_pin[v] > first_pin[k] - 2 && first_clean[k] && e_slice[v] == k) begin
      fail($sformatf("preempt on slice %0d of a call dispatched less than two cycles earlier", k));
    end
  endfunction

  // Remaining cost of a victim frozen at a preempt decided in [lo, hi].
  function automatic void frozen_range(input int v, input int lo, input int hi, output int frozen_lo, output int frozen_hi);
    int elapsed_lo;
    int elapsed_hi;
    elapsed_lo = (lo == UNKNOWN) ? 2 : max2(2, lo - e_decide_hi[v]);
    elapsed_hi = (e_decide_lo[v] == UNKNOWN) ? NEVER : hi - e_decide_lo[v];
    frozen_lo = clamp_cost(e_run_lo[v] - elapsed_hi - REMAIN_SLACK);
    frozen_hi = clamp_cost(min2(e_run_hi[v], e_run_hi[v] - elapsed_lo + REMAIN_SLACK));
  endfunction

  // Victim ring must have had room: a lower bound on its occupancy. Entries
  // that were stolen may have left before the decision, so the verdict waits
  // for the end of the run.
  int          room_first [$];
  int          room_size  [$];
  string       room_text  [$];
  int          room_slice [$];
  int          room_lo    [$];
  int          room_hi    [$];
  int          room_tags  [$];
  int          room_start [$];

  function automatic void check_victim_room(input int k, input int d, input int v, input int lo, input int hi);
    int bin_v;
    int frozen_lo;
    int frozen_hi;
    int ring_count;
    int first;
    if (e_class[v] < 0 || e_state[v] != ST_RUNNING) begin
      return;
    end
    frozen_range(v, lo, hi, frozen_lo, frozen_hi);
    bin_v = cost_bin(frozen_lo, bin_base[k]);
    if (bin_v != cost_bin(frozen_hi, bin_base[k])) begin
      return;
    end
    if (!(e_state[d] == ST_WAITING && e_home[d] == k)) begin
      return;
    end
    ring_count = 0;
    first = room_tags.size();
    foreach (waiting[n]) begin
      int w;
      int bin_w;
      w = waiting[n];
      if (e_where[w] != k || e_class[w] != e_class[v] || !entry_bin(w, k, bin_w) || bin_w != bin_v) begin
        continue;
      end
      if (e_state[w] == ST_WAITING && e_home[w] == k && (e_seq[w] < e_seq[d] || e_seq[w] <= frontier[k])) begin
        ring_count++;
        room_tags.push_back(w);
        room_start.push_back(e_start[w]);
      end
    end
    for (int c2 = 0; c2 < 16; c2++) begin
      int r;
      int bin_r;
      r = h_record[16 * k + c2];
      if (r >= 0 && e_state[r] == ST_RECORD && e_class[r] == e_class[v] && entry_bin(r, k, bin_r) && bin_r == bin_v
          && (h_record_time[16 * k + c2] == NEVER || h_record_time[16 * k + c2] + CPL_MIN > hi)) begin
        ring_count++;
        room_tags.push_back(r);
        room_start.push_back(NEVER);
      end
    end
    if (ring_count >= ring_depth()) begin
      room_first.push_back(first);
      room_size.push_back(ring_count);
      room_slice.push_back(k);
      room_lo.push_back((lo == UNKNOWN) ? hi - DECIDE_MAX : lo);
      room_hi.push_back(hi);
      room_text.push_back($sformatf("preempt on slice %0d (tag %h) into a full ring (class %0d, bin %0d, %0d entries)",
                                    k, e_tag[d], e_class[v], bin_v, ring_count));
    end else begin
      while (room_tags.size() > first) begin
        void'(room_tags.pop_back());
        void'(room_start.pop_back());
      end
    end
  endfunction

  function automatic void check_room_verdicts();
    foreach (room_first[n]) begin
      int still;
      still = 0;
      for (int t = room_first[n]; t < room_first[n] + room_size[n]; t++) begin
        if (e_stolen[room_tags[t]]) begin
          continue;
        end
        if (room_start[t] != NEVER && maybe_away(room_slice[n], room_start[t], room_hi[n], room_lo[n], request_horizon)) begin
          continue;
        end
        still++;
      end
      if (still >= ring_depth()) begin
        fail(room_text[n]);
      end
    end
  endfunction

  function automatic void check_dispatch(input int k, input int c, input int lo, input int hi);
    int g;
    g = 16 * k + c;
    if (enable_state(k, c, (lo == UNKNOWN) ? hi - 8 : lo - 8, hi) == 0) begin
      fail($sformatf("dispatch to disabled core %0d on slice %0d", c, k));
    end
    if (h_call[g] >= 0 && (h_free[g] == NEVER || h_free[g] - VISIBLE_CPL + CPL_MIN > hi)) begin
      fail($sformatf("dispatch to busy core %0d on slice %0d (tag %h still running)", c, k, e_tag[h_call[g]]));
    end
    if (lo == UNKNOWN) begin
      return;
    end
    for (int c2 = 0; c2 < c; c2++) begin
      int g2;
      g2 = 16 * k + c2;
      if (core_idle_at(g2, lo) && enable_state(k, c2, h_free[g2], hi) == 1) begin
        fail($sformatf("dispatch on slice %0d to core %0d while lower core %0d was idle", k, c, c2));
      end
    end
  endfunction

  // ===========================================================================
  // Expected messages
  // ===========================================================================
  function automatic int find_tag(input logic [31:0] list [$], input logic [31:0] tag);
    foreach (list[n]) begin
      if (list[n] == tag) begin
        return n;
      end
    end
    return -1;
  endfunction

  // Where a run allows steals, the partner may take the entry that a slice
  // would send next, as its best entry when it has no idle core. The partner
  // then sends it, and the slice goes on with the entries behind it. Entries
  // skipped at the own port must reach the partner's port before the phase
  // ends, and a slice may send a partner's entry only after a cycle in which
  // it could have asked for one.
  function automatic void expect_taken(input int k, input logic [31:0] tag, input int kind);
    int p;
    int at;
    p = partner(k);

    // Entries ahead of it given to the partner
    at = steals_expected ? find_tag(expect_tag[k], tag) : -1;
    if (at > 0) begin
      for (int n = 0; n < at; n++) begin
        given_tag[k].push_back(expect_tag[k][0]);
        void'(expect_tag[k].pop_front());
        void'(expect_kind[k].pop_front());
      end
    end

    if (expect_tag[k].size() > 0 && expect_tag[k][0] == tag) begin
      if (expect_kind[k][0] != kind) begin
        fail($sformatf("slice %0d sent tag %h kind %0d, expected kind %0d", k, tag, kind, expect_kind[k][0]));
      end
      void'(expect_tag[k].pop_front());
      void'(expect_kind[k].pop_front());
      return;
    end
    if (steals_expected) begin

      // Taken from the partner
      at = find_tag(given_tag[p], tag);
      if (at < 0) begin
        at = find_tag(expect_tag[p], tag);
        if (at > 0) begin
          fail($sformatf("slice %0d sent tag %h of slice %0d, which had %0d expected entries ahead of it",
                         k, tag, p, at));
        end
        if (at >= 0) begin
          expect_tag[p].delete(at);
          expect_kind[p].delete(at);
        end
      end else begin
        given_tag[p].delete(at);
      end
      if (at >= 0) begin
        if (!history_any(1'b0, k, now - 64, request_horizon)) begin
          fail($sformatf("slice %0d sent tag %h of slice %0d without a cycle in which it could have asked for it",
                         k, tag, p));
        end
        steals_accounted++;
        return;
      end
    end
    if (expect_tag[k].size() > 0) begin
      fail($sformatf("slice %0d sent tag %h kind %0d, expected tag %h kind %0d",
                     k, tag, kind, expect_tag[k][0], expect_kind[k][0]));
      void'(expect_tag[k].pop_front());
      void'(expect_kind[k].pop_front());
    end
  endfunction

  // ===========================================================================
  // One dispatch message taken at the pin
  // ===========================================================================
  function automatic void start_call(input int d, input int g, input int call);
    int m;
    int run;
    int k;
    k = g / 16;
    m = e_method[d];
    h_call[g] = d;
    h_call_id[g] = call;
    h_start[g] = now;
    h_done[g] = 1'b0;
    h_free[g] = NEVER;
    run = e_hold[d] ? -1 : m_run[m];
    if (draining) begin
      run = (run < 0) ? 20 : min2(run, 20);
    end
    if (run < 0) begin
      schedule(NEVER, d, g, 0, call, 0);
    end else begin
      int measure;
      measure = (m_measure[m] >= 0) ? m_measure[m] : int'(mw[k][m][19:0]);
      schedule(now + run, d, g, 0, call, measure);
    end
  endfunction

  function automatic void preempt_victim(input int v, input int g, input int lo, input int hi);
    int k;
    int due;
    int yield_delay;
    int frozen_lo;
    int frozen_hi;
    k = g / 16;
    h_record[g] = v;
    h_record_time[g] = NEVER;
    if (e_state[v] == ST_DONE) begin
      h_record_time[g] = h_free[g] - VISIBLE_CPL;
      return;
    end
    if (e_state[v] != ST_RUNNING) begin
      fail($sformatf("preempted call %h is in state %0d", e_tag[v], e_state[v]));
      return;
    end
    e_state[v] = ST_RECORD;
    e_preempted[v] = 1'b1;

    // Frozen remaining cost
    frozen_range(v, lo, hi, frozen_lo, frozen_hi);
    e_cost_lo[v] = frozen_lo;
    e_cost_hi[v] = frozen_hi;

    if (h_done[g]) begin
      return;
    end
    yield_delay = m_yield[e_method[v]];
    if (draining) begin
      yield_delay = min2(yield_delay, 4);
    end
    due = cancel_events(v);
    if (due <= now + yield_delay) begin
      int measure;
      measure = (m_measure[e_method[v]] >= 0) ? m_measure[e_method[v]] : int'(mw[k][e_method[v]][19:0]);
      schedule(due, v, g, 0, h_call_id[g], measure);
    end else begin
      schedule(now + yield_delay, v, g, 1, h_call_id[g], clamp_cost(now + yield_delay - h_start[g]));
    end
  endfunction

  function automatic void take_message(input int k, input logic [63:0] msg);
    int d;
    int c;
    int g;
    int call;
    int kind;
    int lo;
    int hi;
    bit d_fresh;
    bit stolen;
    kind = int'(msg[0]);
    c = int'(msg[11:8]);
    call = int'(msg[23:12]);
    g = 16 * k + c;
    last_message[k] = now;
    log_event(k, $sformatf("sends kind %0d core %0d call %0d tag %h (valid since %0d)", kind, c, call, msg[63:32], first_pin[k]));

    // Fields
    if (msg[7:1] != 7'd0) begin
      fail($sformatf("slice %0d message %h has nonzero spare bits", k, msg));
    end
    if (call != call_expected[k]) begin
      fail($sformatf("slice %0d call id %0d, expected %0d", k, call, call_expected[k]));
    end
    call_expected[k] = (call + 1) % 4096;
    if (!tag_index.exists(msg[63:32])) begin
      fail($sformatf("slice %0d sent unknown tag %h", k, msg[63:32]));
      return;
    end
    d = tag_index[msg[63:32]];
    if (int'(msg[31:24]) != e_method[d]) begin
      fail($sformatf("slice %0d tag %h carries method %0d, descriptor had %0d", k, e_tag[d], msg[31:24], e_method[d]));
    end

    // Expected order
    expect_taken(k, msg[63:32], kind);

    // Exactly once
    if (e_state[d] == ST_RECORD) begin
      fail($sformatf("slice %0d dispatched preempted tag %h before its yield", k, e_tag[d]));
      return;
    end
    if (e_state[d] != ST_WAITING && e_state[d] != ST_REQUEUED) begin
      fail($sformatf("slice %0d dispatched tag %h again (state %0d)", k, e_tag[d], e_state[d]));
      return;
    end
    stolen = (e_where[d] != k);
    if (stolen && e_where[d] != partner(k)) begin
      fail($sformatf("slice %0d dispatched tag %h that waited on slice %0d", k, e_tag[d], e_where[d]));
    end
    d_fresh = (e_state[d] == ST_WAITING) && !stolen;

    // Decision window
    hi = first_pin[k] - DECIDE_MIN;
    lo = first_clean[k] ? first_pin[k] - DECIDE_MAX : UNKNOWN;

    if (!stolen) begin
      check_order(k, d, d_fresh, lo, hi);
    end
    if (kind == 1) begin
      check_preempt(k, d, c, d_fresh, lo, hi);
      if (h_call[g] >= 0) begin
        check_victim_room(k, d, h_call[g], lo, hi);
      end
    end else begin
      check_dispatch(k, c, lo, hi);
    end

    // Pending faults of this entry
    settle_faults(d, e_where[d], stolen, hi);
    if (stolen) begin
      e_stolen[d] = 1'b1;
      cnt_steal[e_where[d]]++;
      cnt_stolen_in[k]++;
      total_steals++;
    end else begin
      home_slice.push_back(k);
      home_start.push_back(e_start[d]);
      home_stop.push_back(hi);
    end
    if (d_fresh) begin
      frontier[k] = max2(frontier[k], e_seq[d]);
    end

    // Model update
    foreach (waiting[n]) begin
      if (waiting[n] == d) begin
        waiting.delete(n);
        break;
      end
    end
    if (kind == 1) begin
      cnt_pre[k]++;
      total_preempts++;
      if (h_call[g] >= 0) begin
        preempt_victim(h_call[g], g, lo, hi);
      end
    end else begin
      cnt_dsp[k]++;
    end
    e_state[d] = ST_RUNNING;
    e_dispatches[d]++;
    msg_serial++;
    e_msg_serial[d] = msg_serial;
    e_slice[d] = k;
    e_core[d] = c;
    e_where[d] = k;
    e_first_pin[d] = first_pin[k];
    e_decide_hi[d] = hi;
    e_decide_lo[d] = lo;
    e_run_lo[d] = e_cost_lo[d];
    e_run_hi[d] = e_cost_hi[d];
    start_call(d, g, call);
  endfunction

  // ===========================================================================
  // Liveness: an entry must not wait while an enabled core idles
  // ===========================================================================
  function automatic void check_idle_cores();
    for (int k = 0; k < NUM_SLICES; k++) begin
      int idle_core;
      if (!clean[k] || now - clean_since[k] < IDLE_LIMIT) begin
        continue;
      end
      idle_core = -1;
      for (int c = 0; c < 16; c++) begin
        int g;
        g = 16 * k + c;
        if (idle_core < 0 && h_free[g] + IDLE_LIMIT <= now && enable_state(k, c, h_free[g], now) == 1) begin
          idle_core = c;
        end
      end
      if (idle_core < 0) begin
        continue;
      end
      foreach (waiting[n]) begin
        int w;
        w = waiting[n];
        if (e_where[w] != k || e_fault[w][1] != "") begin
          continue;
        end
        if (e_state[w] == ST_WAITING && e_accept[w] + VISIBLE_ENQ + IDLE_LIMIT <= now
            && timing_clean(e_accept[w] - 8, e_accept[w] + VISIBLE_ENQ, 1'b0)) begin
          add_fault(w, $sformatf("idle: tag %h waited on slice %0d while core %0d was idle (at %0d)", e_tag[w], k, idle_core, now),
                    now, now - IDLE_LIMIT);
        end
        if (e_state[w] == ST_REQUEUED && e_yield_time[w] + VISIBLE_CPL + IDLE_LIMIT <= now
            && timing_clean(e_yield_time[w] - 8, e_yield_time[w] + VISIBLE_CPL, 1'b1)) begin
          add_fault(w, $sformatf("idle: requeued tag %h waited on slice %0d while core %0d was idle (at %0d)", e_tag[w], k, idle_core, now),
                    now, now - IDLE_LIMIT);
        end
      end
    end
  endfunction

  // Ring occupancy near full means the enqueue pipeline may stall.
  function automatic bit rings_near_full();
    int count [NUM_SLICES][64];
    for (int k = 0; k < NUM_SLICES; k++) begin
      for (int r = 0; r < 64; r++) begin
        count[k][r] = 0;
      end
    end
    foreach (waiting[n]) begin
      int w;
      int lo_bin;
      int hi_bin;
      w = waiting[n];
      lo_bin = cost_bin(e_cost_lo[w], bin_base[e_where[w]]);
      hi_bin = cost_bin(e_cost_hi[w], bin_base[e_where[w]]);
      for (int b = lo_bin; b <= hi_bin; b++) begin
        for (int cl = 0; cl < 4; cl++) begin
          if (e_class[w] < 0 || e_class[w] == cl) begin
            count[e_where[w]][cl * 16 + b]++;
          end
        end
      end
    end
    for (int g = 0; g < NUM_CORES; g++) begin
      int r;
      r = h_record[g];
      if (r >= 0 && e_state[r] == ST_RECORD) begin
        int lo_bin;
        int hi_bin;
        lo_bin = cost_bin(e_cost_lo[r], bin_base[g / 16]);
        hi_bin = cost_bin(e_cost_hi[r], bin_base[g / 16]);
        for (int b = lo_bin; b <= hi_bin; b++) begin
          for (int cl = 0; cl < 4; cl++) begin
            if (e_class[r] < 0 || e_class[r] == cl) begin
              count[g / 16][cl * 16 + b]++;
            end
          end
        end
      end
    end
    for (int k = 0; k < NUM_SLICES; k++) begin
      for (int r = 0; r < 64; r++) begin
        if (count[k][r] >= ring_depth() - 2) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // ===========================================================================
  // Steal history
  // ===========================================================================
  // A slice asks its partner for an entry only with an idle enabled core and
  // nothing in its rings or enqueue stages, and gives one only with no idle
  // enabled core. The bench keeps, per cycle, whether either could have
  // happened. An entry may leave its slice in a cycle in which the slice
  // could give, and comes back only when the partner could give it back; it
  // is then appended as a new arrival.
  function automatic bit history_any(input bit give, input int k, input int from, input int to);
    int a;
    int b;
    a = max2(from, 1);
    b = min2(to, MAX_CYCLES - 1);
    if (b > request_horizon) begin
      return 1'b1;
    end
    if (b < a) begin
      return 1'b0;
    end
    if (give) begin
      return (give_sum[k][b] - give_sum[k][a - 1]) != 0;
    end
    return (request_sum[k][b] - request_sum[k][a - 1]) != 0;
  endfunction

  // Waiting on slice k since start: could it have been with the partner in a
  // cycle after from, having left by hi and come back by stop?
  function automatic bit maybe_away(input int k, input int start, input int hi, input int from, input int stop);
    return history_any(1'b1, k, start, hi + 2)
        && history_any(1'b1, partner(k), from - STEAL_MARGIN, stop);
  endfunction

  // Idle in the slice's own view in this cycle, as far as the pins allow.
  // A core with no call since the last core reset counts as idle from the
  // release on, since the slice may ask before ing_ready rises.
  function automatic bit core_maybe_idle(input int k, input int c);
    int g;
    g = 16 * k + c;
    if (h_call[g] >= 0 && (h_free[g] == NEVER || h_free[g] - VISIBLE_CPL + CPL_MIN > now)) begin
      return 1'b0;
    end
    return enable_state(k, c, now - 8, now) != 0;
  endfunction

  // Certainly idle and enabled at t; needs every message decided by t seen
  function automatic bit core_surely_idle(input int k, input int c, input int t);
    int g;
    g = 16 * k + c;
    if (!clean[k] || clean_since[k] > t) begin
      return 1'b0;
    end
    return h_free[g] <= t && enable_state(k, c, t - 8, t) == 1;
  endfunction

  // Certainly in the rings of its slice at t, unless it left through a steal
  function automatic bit settled_in(input int w, input int t);
    int k;
    k = e_where[w];
    if (!clean[k] || clean_since[k] > t) begin
      return 1'b0;
    end
    if (e_state[w] == ST_WAITING) begin
      return e_accept[w] + VISIBLE_ENQ <= t && timing_clean(e_accept[w] - 8, e_accept[w] + VISIBLE_ENQ, 1'b0);
    end
    return e_yield_time[w] + VISIBLE_CPL <= t && timing_clean(e_yield_time[w] - 8, e_yield_time[w] + VISIBLE_CPL, 1'b1);
  endfunction

  function automatic void steal_history();
    int t;
    bit give [NUM_SLICES];
    bit occupied [NUM_SLICES];
    if (now >= MAX_CYCLES) begin
      return;
    end

    // Request side, from this cycle's view
    for (int k = 0; k < NUM_SLICES; k++) begin
      idle_maybe[k][now] = 1'b0;
      for (int c = 0; c < 16; c++) begin
        if (core_maybe_idle(k, c)) begin
          idle_maybe[k][now] = 1'b1;
          break;
        end
      end
    end

    // Cycle t is settled once every message decided by t has reached its pin
    t = now - STEAL_LAG;
    if (t < 1) begin
      return;
    end
    for (int k = 0; k < NUM_SLICES; k++) begin
      give[k] = history_any(1'b0, partner(k), t - STEAL_MARGIN, t - 1);
      for (int c = 0; c < 16; c++) begin
        if (give[k] && core_surely_idle(k, c, t)) begin
          give[k] = 1'b0;
        end
      end
      occupied[k] = 1'b0;
    end
    foreach (waiting[n]) begin
      int w;
      int k;
      w = waiting[n];
      k = e_where[w];
      if (e_state[w] != ST_WAITING && e_state[w] != ST_REQUEUED) begin
        continue;
      end
      if (e_leave[w] == NEVER && give[k] && e_start[w] <= t) begin
        e_leave[w] = t;
      end
      if (e_leave[w] == NEVER && settled_in(w, t)) begin
        occupied[k] = 1'b1;
      end
    end
    for (int k = 0; k < NUM_SLICES; k++) begin
      request_sum[k][t] = request_sum[k][t - 1] + int'(idle_maybe[k][t] && !occupied[k]);
      give_sum[k][t] = give_sum[k][t - 1] + int'(give[k]);
    end
    request_horizon = t;
  endfunction

  // ===========================================================================
  // Core clock monitor and drivers
  // ===========================================================================
  bit reset_checks_on;

  always @(posedge clk) begin
    bit ing_take;
    bit cpl_take;
    bit risk;
    now = now + 1;

    // Reset rules at the ports
    reset_checks_on = reset_seen && ((!rst_n && now - reset_asserted_at >= RESET_GRACE) || (rst_n && now - reset_released_at <= WALK_CYCLES));
    if (reset_checks_on) begin
      if (ing_ready !== 1'b0) begin
        fail("ing_ready not low during core reset or method walk");
      end
      if (cpl_ready !== 1'b0) begin
        fail("cpl_ready not low during core reset or method walk");
      end
      if (dsp_valid !== 8'h00) begin
        fail($sformatf("dsp_valid %b not low during core reset or method walk", dsp_valid));
      end
    end
    if (reset_seen && rst_n && !reset_checks_on) begin
      if ($isunknown({ing_ready, cpl_ready, dsp_valid})) begin
        fail("unknown value on a ready or valid output");
      end
      if (ready_after_reset == NEVER && ing_ready === 1'b1) begin
        ready_after_reset = now;
        for (int g = 0; g < NUM_CORES; g++) begin
          if (h_call[g] < 0) begin
            h_free[g] = now;
          end
        end
      end
    end

    // Ingress
    ing_take = ing_valid && ing_ready === 1'b1;
    if (ing_take) begin
      accept_entry(ing_current);
      if (latency_on) begin
        e_accept[ing_current] = now;
      end
    end

    // Completion port
    cpl_take = cpl_valid && cpl_ready === 1'b1;
    if (cpl_take) begin
      if (rst_n && !in_reset_window()) begin
        completion_taken(cpl_current_entry, cpl_current_core, cpl_msg);
      end
      cpl_offer = 1'b0;
    end

    // Dispatch ports
    for (int k = 0; k < NUM_SLICES; k++) begin
      bit xfer;
      if (dsp_valid[k] === 1'b1) begin
        if (!held_valid[k] || held_xfer[k]) begin
          first_pin[k] = now;
          first_clean[k] = clean[k];
          if (latency_on) begin
            int i;
            if (tag_index.exists(dsp_msg[k][63:32])) begin
              i = tag_index[dsp_msg[k][63:32]];
              if (now - e_accept[i] > latency_worst) begin
                latency_worst = now - e_accept[i];
              end
              note($sformatf("slice %0d latency %0d cycles", k, now - e_accept[i]));
              if (now - e_accept[i] != IDLE_LATENCY) begin
                fail($sformatf("slice %0d idle latency %0d cycles, expected %0d", k, now - e_accept[i], IDLE_LATENCY));
              end
            end
          end
        end else if (dsp_msg[k] !== held_msg[k] && !reset_checks_on && checks_on) begin
          fail($sformatf("dsp%0d_msg changed while valid was held", k));
        end
        if (checks_on && !in_reset_window() && $isunknown(dsp_msg[k])) begin
          fail($sformatf("dsp%0d_msg unknown while valid", k));
        end
      end else if (held_valid[k] && !held_xfer[k] && checks_on && !in_reset_window() && rst_n) begin
        fail($sformatf("dsp%0d_valid fell before its transfer", k));
      end
      xfer = (dsp_valid[k] === 1'b1) && dsp_ready[k];
      if (xfer && checks_on && rst_n && !in_reset_window()) begin
        take_message(k, dsp_msg[k]);
      end
      held_valid[k] = (dsp_valid[k] === 1'b1);
      held_xfer[k] = xfer;
      held_msg[k] = dsp_msg[k];

      // Back-pressure history
      if (!dsp_ready[k]) begin
        ready_low_at[k] = now;
      end
      if (dsp_valid[k] === 1'b1 && !dsp_ready[k]) begin
        clean[k] = 1'b0;
      end
      if (!clean[k] && dsp_valid[k] !== 1'b1 && now - ready_low_at[k] > 10) begin
        clean[k] = 1'b1;
        clean_since[k] = now;
      end

      // Ready for the next cycle
      case (ready_mode[k])
        0: dsp_ready[k] <= 1'b1;
        1: dsp_ready[k] <= ($urandom_range(99) < ready_percent[k]);
        2: dsp_ready[k] <= 1'b0;
        default: dsp_ready[k] <= !xfer && ($urandom_range(99) < ready_percent[k]);
      endcase
    end

    // Host completions and the completion driver
    move_due_events();
    if (!cpl_offer && cq_msg.size() > 0) begin
      cpl_offer = 1'b1;
      cpl_current_entry = cq_entry.pop_front();
      cpl_current_core = cq_core.pop_front();
      cpl_msg <= cq_msg.pop_front();
    end
    cpl_valid <= cpl_offer;

    // Ingress driver
    if (ing_take) begin
      ing_current = -1;
    end
    if (ing_current < 0 && ingress_queue.size() > 0) begin
      if (ing_gap_count < e_gap[ingress_queue[0]]) begin
        ing_gap_count++;
      end else begin
        ing_current = ingress_queue.pop_front();
        ing_gap_count = 0;
        if (window_on && window_first == NEVER) begin
          window_first = now + 1;
        end
      end
    end
    ing_valid <= (ing_current >= 0);
    if (ing_current >= 0) begin
      ing_desc <= e_desc[ing_current];
    end

    // Stall history
    risk = (ing_ready !== 1'b1 && ing_valid) || rings_near_full();
    if (now < MAX_CYCLES) begin
      stall_risk[now] = risk;
      stall_sum[now] = stall_sum[now - 1] + int'(risk);
      cpl_risk[now] = cpl_valid && cpl_ready !== 1'b1;
      cpl_sum[now] = cpl_sum[now - 1] + int'(cpl_risk[now]);
    end
    steal_history();
    if (checks_on && (now % 4) == 0) begin
      check_idle_cores();
    end

    // Occupancy trace
    if (trace_on && (now % 100) == 0) begin
      string line;
      line = $sformatf("occupancy ready=%0d", ing_ready);
      for (int k = 0; k < NUM_SLICES; k++) begin
        int busy;
        int queued;
        busy = 0;
        queued = 0;
        for (int c = 0; c < 16; c++) begin
          if (h_call[16 * k + c] >= 0 && e_state[h_call[16 * k + c]] == ST_RUNNING) begin
            busy++;
          end
        end
        foreach (waiting[n]) begin
          if (e_where[waiting[n]] == k) begin
            queued++;
          end
        end
        line = {line, $sformatf(" s%0d:%0d/%0d", k, busy, queued)};
      end
      note(line);
    end

    // Watchdog
    if (now >= watchdog_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // ===========================================================================
  // Ring master (ring clock domain)
  // ===========================================================================
  int          fr_op     [MAX_FRAMES];
  int          fr_hop    [MAX_FRAMES];
  logic [15:0] fr_address[MAX_FRAMES];
  logic [31:0] fr_data   [MAX_FRAMES];
  logic [31:0] fr_read   [MAX_FRAMES];
  int          fr_state  [MAX_FRAMES];
  int          fr_busy   [MAX_FRAMES];
  int          fr_done_at[MAX_FRAMES];
  int          fr_count;
  int          ring_queue   [$];
  int          ring_out_id  [$];
  int          ring_out_time[$];
  bit          hop_busy     [9];
  int          ring_now;
  int          ring_data_pending;
  bit          ring_have_header;
  logic [31:0] ring_header_word;
  int          ring_reset_command;
  int          ring_reset_length;
  int          ring_reset_count;
  int          ring_released_at;
  bit          ring_drop_cut;
  int          ring_cut_frame;
  int          ring_lost_frames;

  function automatic int ring_enqueue(input int hop, input int op, input logic [15:0] address, input logic [31:0] data);
    int id;
    id = fr_count;
    fr_count++;
    fr_op[id] = op;
    fr_hop[id] = hop;
    fr_address[id] = address;
    fr_data[id] = data;
    fr_state[id] = 0;
    fr_busy[id] = 0;
    ring_queue.push_back(id);
    return id;
  endfunction

  function automatic void ring_abort_outstanding();
    for (int n = ring_out_id.size() - 1; n >= 0; n--) begin
      int id;
      id = ring_out_id[n];
      if (ring_drop_cut && id == ring_cut_frame) begin
        fr_state[id] = 3;
      end else begin
        fr_state[id] = 0;
        ring_queue.push_front(id);
      end
    end
    ring_out_id.delete();
    ring_out_time.delete();
    for (int h = 0; h < 9; h++) begin
      hop_busy[h] = 1'b0;
    end
    ring_have_header = 1'b0;
    ring_data_pending = -1;
  endfunction

  function automatic void ring_answer(input logic [31:0] header, input logic [31:0] data);
    int id;
    if (ring_out_id.size() == 0) begin
      fail($sformatf("ring: unexpected frame %h %h at ring_out", header, data));
      return;
    end
    id = ring_out_id.pop_front();
    void'(ring_out_time.pop_front());
    hop_busy[fr_hop[id]] = 1'b0;
    if (header[15:0] != fr_address[id] || header[27:26] != 2'(fr_op[id]) || header[23:16] != 8'h00) begin
      fail($sformatf("ring: answer header %h does not match request (hop %0d address %h)", header, fr_hop[id], fr_address[id]));
    end
    case (header[25:24])
      STATUS_DONE: begin
        fr_state[id] = 2;
        fr_read[id] = data;
        fr_done_at[id] = now;
      end
      STATUS_BUSY: begin
        fr_state[id] = 0;
        fr_busy[id]++;
        ring_queue.push_front(id);
      end
      default: begin
        fail($sformatf("ring: frame to hop %0d address %h came back unclaimed (header %h)", fr_hop[id], fr_address[id], header));
        fr_state[id] = 3;
      end
    endcase
  endfunction

  always @(posedge ring_clk) begin
    bit in_reset;
    ring_now = ring_now + 1;
    in_reset = !ring_rst_n;

    // Receive
    if (in_reset) begin
      ring_reset_count++;
      if (ring_reset_count > 6 && ring_out_valid !== 1'b0 && checks_on) begin
        fail("ring_out_valid not low during ring reset");
      end
    end else if (checks_on) begin
      if ($isunknown({ring_out_valid, ring_out_first})) begin
        fail("unknown value on ring_out_valid or ring_out_first");
      end else if (ring_out_valid) begin
        if (ring_out_first) begin
          if (ring_have_header) begin
            fail("ring: header word where a data word was due");
          end
          ring_have_header = 1'b1;
          ring_header_word = ring_out_data;
        end else if (ring_have_header) begin
          ring_have_header = 1'b0;
          ring_answer(ring_header_word, ring_out_data);
        end else begin
          fail($sformatf("ring: data word %h without a header", ring_out_data));
        end
      end
    end

    // Lost frames are allowed only just after a ring reset.
    if (ring_out_id.size() > 0 && ring_now - ring_out_time[0] > 64) begin
      if (ring_now - ring_released_at < 100) begin
        ring_lost_frames++;
      end else begin
        fail($sformatf("ring: no answer for frame to hop %0d address %h", fr_hop[ring_out_id[0]], fr_address[ring_out_id[0]]));
      end
      ring_abort_outstanding();
    end

    // Reset control
    if (ring_reset_command == 1 || (ring_reset_command == 2 && ring_data_pending >= 0)) begin
      ring_cut_frame = ring_data_pending;
      ring_reset_command = 3;
      ring_reset_count = 0;
      ring_rst_n <= 1'b0;
      ring_in_valid <= 1'b0;
      ring_in_first <= 1'b0;
      ring_abort_outstanding();
    end else if (ring_reset_command == 3) begin
      ring_in_valid <= 1'b0;
      ring_in_first <= 1'b0;
      if (ring_reset_count >= ring_reset_length) begin
        ring_rst_n <= 1'b1;
        ring_reset_command = 4;
        ring_released_at = ring_now;
      end
    end

    // Send, including in the first ring cycle after a reset ends
    if (ring_reset_command != 3 && !(ring_reset_command == 2 && ring_data_pending >= 0)) begin
      if (ring_reset_command == 4) begin
        ring_reset_command = 0;
      end
      if (ring_data_pending >= 0) begin
        ring_in_valid <= 1'b1;
        ring_in_first <= 1'b0;
        ring_in_data <= fr_data[ring_data_pending];
        ring_data_pending = -1;
      end else begin
        int pick;
        pick = -1;
        foreach (ring_queue[n]) begin
          if (pick < 0 && !hop_busy[fr_hop[ring_queue[n]]]) begin
            pick = n;
          end
        end
        if (pick >= 0) begin
          int id;
          id = ring_queue[pick];
          ring_queue.delete(pick);
          fr_state[id] = 1;
          hop_busy[fr_hop[id]] = 1'b1;
          ring_out_id.push_back(id);
          ring_out_time.push_back(ring_now);
          ring_in_valid <= 1'b1;
          ring_in_first <= 1'b1;
          ring_in_data <= ring_header(fr_hop[id], 2'(fr_op[id]), fr_address[id]);
          ring_data_pending = id;
        end else begin
          ring_in_valid <= 1'b0;
          ring_in_first <= 1'b0;
        end
      end
    end
  end

  // ===========================================================================
  // Ring access tasks
  // ===========================================================================
  task automatic ring_wait(input int id);
    int start;
    start = now;
    while (fr_state[id] != 2 && fr_state[id] != 3) begin
      @(posedge clk);
      if (now - start > 30000) begin
        fail($sformatf("ring: access to hop %0d address %h never completed", fr_hop[id], fr_address[id]));
        return;
      end
    end
  endtask

  task automatic ring_write(input int hop, input logic [15:0] address, input logic [31:0] data);
    int id;
    id = ring_enqueue(hop, 2, address, data);
    ring_wait(id);
  endtask

  task automatic ring_read(input int hop, input logic [15:0] address, output logic [31:0] data);
    int id;
    id = ring_enqueue(hop, 1, address, 32'h0);
    ring_wait(id);
    data = fr_read[id];
  endtask

  task automatic ring_check(input int hop, input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ring_read(hop, address, data);
    if (data !== expected) begin
      fail($sformatf("%s: hop %0d register %h reads %h, expected %h", what, hop, address, data, expected));
    end
  endtask

  // Method words for a set of slices, written in parallel over the ring.
  // With cost_step the cost of slice k is cost + k * cost_step.
  task automatic write_methods(input logic [7:0] slices, input int m, input int klass, input int cost, input int spare,
                               input int cost_step = 0);
    int ids [$];
    logic [31:0] word;
    for (int k = 0; k < NUM_SLICES; k++) begin
      word = {10'(spare), 2'(klass), 20'(cost + k * cost_step)};
      if (slices[k]) begin
        mw_old[k][m] = mw[k][m];
        mw[k][m] = word;
        mw_change[k][m] = NEVER;
        widen_waiting(k, m, mw_old[k][m]);
        ids.push_back(ring_enqueue(k + 1, 2, 16'(m), word));
      end
    end
    foreach (ids[n]) begin
      ring_wait(ids[n]);
    end
    for (int k = 0; k < NUM_SLICES; k++) begin
      if (slices[k]) begin
        mw_change[k][m] = now + 40;
      end
    end
  endtask

  // One method word read back from every slice, the reads in parallel.
  task automatic check_methods(input int m, input string what);
    int ids [NUM_SLICES];
    for (int k = 0; k < NUM_SLICES; k++) begin
      ids[k] = ring_enqueue(k + 1, 1, 16'(m), 32'h0);
    end
    for (int k = 0; k < NUM_SLICES; k++) begin
      ring_wait(ids[k]);
      if (fr_read[ids[k]] !== mw[k][m]) begin
        fail($sformatf("%s: slice %0d method %0d reads %h, expected %h", what, k, m, fr_read[ids[k]], mw[k][m]));
      end
    end
  endtask

  // Several methods on several slices, one batch.
  task automatic configure_batch(input logic [7:0] slices, input int methods [], input int classes [], input int costs []);
    int ids [$];
    for (int n = 0; n < methods.size(); n++) begin
      for (int k = 0; k < NUM_SLICES; k++) begin
        if (slices[k]) begin
          logic [31:0] word;
          word = {10'd0, 2'(classes[n]), 20'(costs[n])};
          mw_old[k][methods[n]] = mw[k][methods[n]];
          mw[k][methods[n]] = word;
          mw_change[k][methods[n]] = NEVER;
          ids.push_back(ring_enqueue(k + 1, 2, 16'(methods[n]), word));
        end
      end
    end
    foreach (ids[n]) begin
      ring_wait(ids[n]);
    end
    for (int n = 0; n < methods.size(); n++) begin
      for (int k = 0; k < NUM_SLICES; k++) begin
        if (slices[k]) begin
          mw_change[k][methods[n]] = now + 40;
        end
      end
    end
  endtask

  task automatic set_enable(input int k, input logic [15:0] mask);
    int id;
    enable_old[k] = enable_now[k];
    enable_now[k] = mask;
    enable_from[k] = now;
    enable_to[k] = NEVER;
    id = ring_enqueue(k + 1, 2, REG_CORE_ENABLE, {16'h0, mask});
    ring_wait(id);
    enable_to[k] = now + 40;
  endtask

  task automatic set_enables(input logic [15:0] masks [NUM_SLICES], input logic [7:0] slices);
    int ids [$];
    for (int k = 0; k < NUM_SLICES; k++) begin
      if (slices[k]) begin
        enable_old[k] = enable_now[k];
        enable_now[k] = masks[k];
        enable_from[k] = now;
        enable_to[k] = NEVER;
        ids.push_back(ring_enqueue(k + 1, 2, REG_CORE_ENABLE, {16'h0, masks[k]}));
      end
    end
    foreach (ids[n]) begin
      ring_wait(ids[n]);
    end
    for (int k = 0; k < NUM_SLICES; k++) begin
      if (slices[k]) begin
        enable_to[k] = now + 40;
      end
    end
  endtask

  // Only while no request waits, since it moves every bin.
  task automatic set_bin_base(input logic [7:0] slices, input int base);
    int ids [$];
    for (int k = 0; k < NUM_SLICES; k++) begin
      if (slices[k]) begin
        bin_base[k] = base;
        ids.push_back(ring_enqueue(k + 1, 2, REG_BIN_BASE, 32'(base)));
      end
    end
    foreach (ids[n]) begin
      ring_wait(ids[n]);
    end
    wait_cycles(40);
  endtask

  task automatic set_remap(input int hash, input int k);
    remap[hash] = k;
    ring_write(0, 16'(hash), 32'(k));
  endtask

  // ===========================================================================
  // Waiting tasks
  // ===========================================================================
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_dispatched(input int i, input int limit, input string what);
    int start;
    start = now;
    while (e_dispatches[i] == 0) begin
      @(posedge clk);
      if (now - start > limit) begin
        fail($sformatf("%s: tag %h not dispatched within %0d cycles", what, e_tag[i], limit));
        return;
      end
    end
  endtask

  task automatic wait_accepted(input int i, input int limit);
    int start;
    start = now;
    while (e_state[i] == ST_OFFERED) begin
      @(posedge clk);
      if (now - start > limit) begin
        fail($sformatf("tag %h not accepted at ingress within %0d cycles", e_tag[i], limit));
        return;
      end
    end
  endtask

  function automatic bit system_quiet();
    if (ingress_queue.size() > 0 || ing_current >= 0 || cq_msg.size() > 0 || cpl_offer || ev_time.size() > 0) begin
      return 1'b0;
    end
    if (waiting.size() > 0) begin
      return 1'b0;
    end
    for (int g = 0; g < NUM_CORES; g++) begin
      if (h_call[g] >= 0 && (e_state[h_call[g]] == ST_RUNNING || e_state[h_call[g]] == ST_RECORD)) begin
        return 1'b0;
      end
      if (h_record[g] >= 0 && e_state[h_record[g]] == ST_RECORD) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_quiet(input int limit, input string what);
    int start;
    start = now;
    while (!system_quiet()) begin
      @(posedge clk);
      if (now - start > limit) begin
        fail($sformatf("%s: traffic did not drain within %0d cycles (%0d waiting, %0d events)", what, limit, waiting.size(), ev_time.size()));
        return;
      end
    end
    wait_cycles(VISIBLE_CPL);
  endtask

  // Held calls complete now; later calls run briefly.
  task automatic release_all();
    for (int n = 0; n < ev_time.size(); n++) begin
      if (ev_time[n] > now + 20) begin
        ev_time[n] = now + 1 + n % 8;
      end
    end
    draining = 1'b1;
  endtask

  task automatic release_entry(input int i);
    for (int n = 0; n < ev_time.size(); n++) begin
      if (ev_entry[n] == i) begin
        ev_time[n] = now;
      end
    end
  endtask

  task automatic expect_message(input int k, input int i, input int kind);
    expect_tag[k].push_back(e_tag[i]);
    expect_kind[k].push_back(kind);
  endtask

  task automatic check_expectations(input string what);
    for (int k = 0; k < NUM_SLICES; k++) begin
      if (expect_tag[k].size() > 0) begin
        fail($sformatf("%s: slice %0d never sent expected tag %h", what, k, expect_tag[k][0]));
        expect_tag[k].delete();
        expect_kind[k].delete();
      end
      if (given_tag[k].size() > 0) begin
        fail($sformatf("%s: slice %0d skipped tag %h, which its partner never sent", what, k, given_tag[k][0]));
        given_tag[k].delete();
      end
    end
  endtask

  // ===========================================================================
  // Counter check over the ring (traffic must be quiet)
  // ===========================================================================
  // A steal can return an entry to the slice it came from, which the pins
  // do not show, so steal counts are checked as partner differences.
  task automatic check_counters(input string what);
    int ids [NUM_SLICES][5];
    logic [31:0] value [NUM_SLICES][5];
    logic [15:0] regs [5];
    regs[0] = REG_CNT_ENQ;
    regs[1] = REG_CNT_DSP;
    regs[2] = REG_CNT_PRE;
    regs[3] = REG_CNT_STEAL;
    regs[4] = REG_DROP_CPL;
    for (int r = 0; r < 5; r++) begin
      for (int k = 0; k < NUM_SLICES; k++) begin
        ids[k][r] = ring_enqueue(k + 1, 1, regs[r], 32'h0);
      end
      for (int k = 0; k < NUM_SLICES; k++) begin
        ring_wait(ids[k][r]);
        value[k][r] = fr_read[ids[k][r]];
      end
    end
    for (int k = 0; k < NUM_SLICES; k++) begin
      int p;
      int returned;
      p = partner(k);
      returned = int'(value[k][3]) - cnt_steal[k];
      if (value[k][1] != 32'(cnt_dsp[k])) begin
        fail($sformatf("%s: slice %0d CNT_DSP reads %0d, expected %0d", what, k, value[k][1], cnt_dsp[k]));
      end
      if (value[k][2] != 32'(cnt_pre[k])) begin
        fail($sformatf("%s: slice %0d CNT_PRE reads %0d, expected %0d", what, k, value[k][2], cnt_pre[k]));
      end
      if (value[k][4] != 32'(drop_cpl[k])) begin
        fail($sformatf("%s: slice %0d DROP_CPL reads %0d, expected %0d", what, k, value[k][4], drop_cpl[k]));
      end
      if (returned < 0 || int'(value[k][3]) - int'(value[p][3]) != cnt_steal[k] - cnt_steal[p]) begin
        fail($sformatf("%s: slice %0d CNT_STEAL reads %0d (partner %0d), pins show %0d given and %0d taken",
                       what, k, value[k][3], value[p][3], cnt_steal[k], cnt_steal[p]));
      end
      if (value[k][0] != 32'(cnt_enq[k]) && value[k][0] != 32'(cnt_enq[k] + int'(value[p][3]))) begin
        fail($sformatf("%s: slice %0d CNT_ENQ reads %0d, expected %0d enqueued (plus %0d stolen in)",
                       what, k, value[k][0], cnt_enq[k], value[p][3]));
      end
    end
    ring_check(0, REG_CNT_ING, 32'(cnt_ing), {what, ": CNT_ING"});
    ring_check(0, REG_CNT_CPL, 32'(cnt_cpl), {what, ": CNT_CPL"});
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================
  task automatic core_reset(input int length);
    @(posedge clk);
    rst_n <= 1'b0;
    reset_asserted_at = now + 1;
    reset_seen = 1'b1;
    model_core_reset();
    wait_cycles(length);
    rst_n <= 1'b0;
    @(posedge clk);
    rst_n <= 1'b1;
    reset_released_at = now + 1;
    ready_after_reset = NEVER;
    for (int g = 0; g < NUM_CORES; g++) begin
      h_free[g] = NEVER;
    end
  endtask

  task automatic wait_ready(input string what);
    int start;
    start = now;
    while (ready_after_reset == NEVER) begin
      @(posedge clk);
      if (now - start > WALK_CYCLES + 200) begin
        fail($sformatf("%s: ing_ready never rose after the reset", what));
        return;
      end
    end
  endtask

  task automatic ring_reset(input int length, input bit cut_frame, input bit drop_cut);
    ring_drop_cut = drop_cut;
    ring_reset_length = length;
    ring_reset_command = cut_frame ? 2 : 1;
    while (ring_reset_command != 0) begin
      @(posedge clk);
    end
  endtask

  task automatic start_up();
    rst_n <= 1'b0;
    ring_rst_n <= 1'b0;
    reset_asserted_at = now;
    reset_seen = 1'b1;
    wait_cycles(24);
    ring_rst_n <= 1'b1;
    ring_released_at = ring_now;
    rst_n <= 1'b1;
    reset_released_at = now + 1;
    ready_after_reset = NEVER;
    wait_ready("start-up");
    wait_cycles(4);
  endtask

  // ===========================================================================
  // Run end
  // ===========================================================================
  // Faults of one wait, judged when the run ends
  function automatic void settle_faults(input int w, input int home, input bit stolen, input int stop);
    for (int slot = 0; slot < 2; slot++) begin
      if (e_fault[w][slot] != "") begin
        verdict_entry.push_back(w);
        verdict_home.push_back(home);
        verdict_stolen.push_back(stolen);
        verdict_start.push_back(e_start[w]);
        verdict_hi.push_back(e_fault_hi[w][slot]);
        verdict_from.push_back(e_fault_from[w][slot]);
        verdict_stop.push_back(stop);
        verdict_text.push_back(e_fault[w][slot]);
        e_fault[w][slot] = "";
      end
    end
  endfunction

  // A fault stands unless the entry may have been with the partner then.
  function automatic void check_fault_verdicts();
    foreach (verdict_entry[n]) begin
      bit away;
      if (verdict_stolen[n]) begin
        away = history_any(1'b1, verdict_home[n], verdict_start[n], verdict_hi[n] + 2);
      end else begin
        away = maybe_away(verdict_home[n], verdict_start[n], verdict_hi[n], verdict_from[n], verdict_stop[n]);
      end
      if (away) begin
        faults_set_aside++;
      end else begin
        fail(verdict_text[n]);
      end
    end
    verdict_entry.delete();
  endfunction

  function automatic int count_returns();
    int count;
    count = 0;
    foreach (home_slice[n]) begin
      if (history_any(1'b1, home_slice[n], home_start[n], home_stop[n])
          && history_any(1'b1, partner(home_slice[n]), home_start[n], home_stop[n])) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void final_checks();
    check_room_verdicts();
    for (int i = 0; i < entry_count; i++) begin
      settle_faults(i, e_where[i], 1'b0, request_horizon);
      if (e_state[i] == ST_WAITING || e_state[i] == ST_REQUEUED) begin
        fail($sformatf("tag %h (slice %0d) was never dispatched", e_tag[i], e_where[i]));
      end
      if (e_state[i] == ST_OFFERED) begin
        fail($sformatf("tag %h was never accepted at ingress", e_tag[i]));
      end
    end
    check_fault_verdicts();
    note($sformatf("steal check: %0d of %0d waits at the own slice may have left through a steal and returned, and count as new arrivals; %0d faults set aside",
                   count_returns(), home_slice.size(), faults_set_aside));
  endfunction

  function automatic void finish_run();
    note($sformatf("run %s: %0d cycles, %0d descriptors, %0d preempts, %0d steals (%0d of expected entries), %0d yields, %0d lost ring frames",
                   test_name, now, entry_count, total_preempts, total_steals, steals_accounted, total_yields, ring_lost_frames));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    end
    $finish;
  endfunction

  // ===========================================================================
  // Runs
  // ===========================================================================
  task automatic host_rule(input int m, input int run, input int yield_delay);
    m_run[m] = run;
    m_yield[m] = yield_delay;
    m_measure[m] = -1;
  endtask

  task automatic end_phase(input string what, input int limit);
    release_all();
    wait_quiet(limit, what);
    draining = 1'b0;
    check_expectations(what);
  endtask

  task automatic wait_ingress_empty(input int limit, input string what);
    int start;
    start = now;
    while (ingress_queue.size() > 0 || ing_current >= 0) begin
      @(posedge clk);
      if (now - start > limit) begin
        fail($sformatf("%s: ingress did not take all descriptors within %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic wait_count(input int i, input int count, input int limit, input string what);
    int start;
    start = now;
    while (e_dispatches[i] < count) begin
      @(posedge clk);
      if (now - start > limit) begin
        fail($sformatf("%s: tag %h sent %0d times, expected %0d within %0d cycles", what, e_tag[i], e_dispatches[i], count, limit));
        return;
      end
    end
  endtask

  task automatic set_event_time(input int i, input int t);
    for (int n = 0; n < ev_time.size(); n++) begin
      if (ev_entry[n] == i) begin
        ev_time[n] = t;
      end
    end
  endtask

  function automatic int short_method();
    int pick;
    pick = $urandom_range(99);
    if (pick < 35) return 1;
    if (pick < 60) return 2;
    if (pick < 80) return 3;
    if (pick < 92) return 4;
    if (pick < 98) return 5;
    return 8;
  endfunction

  task automatic configure_mix(input logic [7:0] slices);
    int methods [] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 14};
    int classes [] = '{0, 1, 2, 3, 0, 1, 2, 3, 3, 2};
    int costs   [] = '{20, 24, 40, 48, 100, 3000, 6000, 200, 100000, 50000};
    configure_batch(slices, methods, classes, costs);
    for (int n = 0; n < 8; n++) begin
      host_rule(methods[n], costs[n], 2 + n);
    end
    host_rule(9, -1, 3);
    host_rule(14, -1, 5);
  endtask

  // ---------------------------------------------------------------------------
  // Sustained workload
  // ---------------------------------------------------------------------------
  // Sixteen short methods, one per class and bin 0 to 3, so that waiting
  // requests spread over many rings.
  function automatic int spread_method();
    int pick;
    int bin;
    pick = $urandom_range(99);
    bin = (pick < 60) ? 0 : (pick < 85) ? 1 : (pick < 95) ? 2 : 3;
    return 16 + 4 * bin + $urandom_range(3);
  endfunction

  task automatic configure_spread(input logic [7:0] slices, input int scale);
    int methods [16];
    int classes [16];
    int costs   [16];
    for (int n = 0; n < 16; n++) begin
      methods[n] = 16 + n;
      classes[n] = n % 4;
      costs[n] = (16 << (n / 4)) + 2;
    end
    configure_batch(slices, methods, classes, costs);
    for (int n = 0; n < 16; n++) begin
      host_rule(16 + n, (costs[n] * scale) / 100, 2 + n % 5);
    end
  endtask

  task automatic run_workload();
    int weights [NUM_SLICES] = '{7, 15, 16, 15, 0, 16, 15, 16};
    int descriptors;
    int cycles;
    int short_scale;
    int busy_run;
    int long_run;
    realtime start_ns;
    logic [31:0] data;
    watchdog_cycles = 30000;
    descriptors = 2500;
    short_scale = 40;
    busy_run = 4000;
    long_run = 300;
    void'($value$plusargs("descriptors=%d", descriptors));
    void'($value$plusargs("short_scale=%d", short_scale));
    void'($value$plusargs("busy_run=%d", busy_run));
    void'($value$plusargs("long_run=%d", long_run));
    configure_mix(8'hFF);
    configure_spread(8'hFF, short_scale);
    write_methods(8'h01, 15, 0, 20, 0);
    host_rule(15, busy_run, 2);
    host_rule(6, long_run, 3);
    host_rule(7, long_run, 5);

    // Slice 0 busy with bin-0 calls that nothing can preempt, so its
    // waiting requests go to slice 4; slice 1 full of long calls that
    // the first short requests preempt.
    for (int c = 0; c < 16; c++) begin
      void'(send(0, 15, 0));
      void'(send(1, (c % 2 == 1) ? 6 : 7, 0));
    end
    wait_ingress_empty(500, "workload set-up");
    wait_cycles(60);

    // One descriptor per cycle
    window_on = 1'b1;
    window_first = NEVER;
    window_accepted = 0;
    for (int n = 0; n < descriptors; n++) begin
      int pick;
      int k;
      pick = $urandom_range(99);
      k = 0;
      while (pick >= weights[k]) begin
        pick -= weights[k];
        k++;
      end
      void'(send(k, spread_method(), 0));
    end
    start_ns = $realtime;

    // Ring traffic while the window runs
    wait_cycles(400);
    ring_read(0, REG_CNT_ING, data);
    write_methods(8'h02, 200, 1, 555, 10'h2A);
    ring_check(2, 16'd200, {10'h2A, 2'd1, 20'd555}, "workload method write");
    ring_read(6, REG_CNT_DSP, data);

    wait_ingress_empty(20000, "workload");
    window_on = 1'b0;
    cycles = window_last - window_first + 1;
    $display("FIGURE ingress_per_kcycle %0d", (window_accepted * 1000) / cycles);
    $display("FIGURE workload_start_ns %0d", int'(start_ns));
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    note($sformatf("workload window: %0d descriptors in %0d cycles, %0d preempts, %0d steals so far",
                   window_accepted, cycles, total_preempts, total_steals));
    end_phase("workload", 20000);
    if (total_preempts == 0) begin
      fail("workload made no preemption");
    end
    if (total_steals == 0) begin
      fail("workload made no steal");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Idle latency, every slice, through REMAP and through flow keys
  // ---------------------------------------------------------------------------
  task automatic run_latency();
    watchdog_cycles = 10000;
    host_rule(0, 30, 2);
    latency_on = 1'b1;
    for (int k = 0; k < NUM_SLICES; k++) begin
      int i;
      set_remap(0, k);
      wait_cycles(20);
      i = send(k, 0, 0);
      wait_dispatched(i, 200, "latency through REMAP");
      wait_cycles(60);
    end
    set_remap(0, 0);
    for (int h = 0; h < 8; h++) begin
      ring_check(0, 16'(h), 32'(h), "REMAP read back");
    end
    for (int k = NUM_SLICES - 1; k >= 0; k--) begin
      int i;
      i = send(k, 0, 0);
      wait_dispatched(i, 200, "latency through the flow key");
      wait_cycles(60);
    end
    latency_on = 1'b0;
    $display("FIGURE idle_latency_cycles %0d", latency_worst);
    end_phase("latency", 2000);
  endtask

  // ---------------------------------------------------------------------------
  // Every descriptor to one slice, all in one bin so no preempt is due, then
  // a request stream to each slice with ring accesses during it
  // ---------------------------------------------------------------------------
  task automatic run_burst();
    int methods [] = '{10, 11, 12, 13};
    int classes [] = '{0, 1, 2, 3};
    int costs   [] = '{24, 20, 28, 31};
    int cycles;
    watchdog_cycles = 20000;
    configure_batch(8'hFF, methods, classes, costs);
    for (int n = 0; n < 4; n++) begin
      host_rule(methods[n], 2, 2);
    end
    window_on = 1'b1;
    window_first = NEVER;
    window_accepted = 0;
    for (int n = 0; n < 1000; n++) begin
      void'(send(0, methods[n % 4], 0));
    end
    wait_ingress_empty(8000, "burst");
    window_on = 1'b0;
    cycles = window_last - window_first + 1;
    $display("FIGURE slice_enq_per_kcycle %0d", (window_accepted * 1000) / cycles);
    note($sformatf("burst window: %0d descriptors in %0d cycles", window_accepted, cycles));
    end_phase("burst", 4000);

    // A ring access to a slice that takes one request per cycle must get
    // the method table within the stream, and a posted write must keep its
    // data while the frames behind it pass the node.
    for (int k = 0; k < NUM_SLICES; k++) begin
      logic [31:0] data;
      int start;
      for (int n = 0; n < STREAM_LENGTH; n++) begin
        void'(send(k, methods[n % 4], 0));
      end
      wait_cycles(40);
      start = now;
      write_methods(8'hFF, 120 + k, k % 4, 300 + 7 * k, 10'(k + 1), 1);
      ring_read(k + 1, 16'(120 + k), data);
      note($sformatf("burst: slice %0d ring write and read served in %0d cycles of its request stream", k, now - start));
      if (data !== mw[k][120 + k]) begin
        fail($sformatf("burst: slice %0d method %0d reads %h after a write during its request stream, expected %h",
                       k, 120 + k, data, mw[k][120 + k]));
      end
      if (ingress_queue.size() == 0) begin
        fail($sformatf("burst: the ring access to slice %0d waited for the end of its request stream", k));
      end
      wait_ingress_empty(2 * STREAM_LENGTH, "request stream");
      wait_quiet(2000, "request stream");
    end
    if (total_preempts != 0) begin
      fail($sformatf("burst: %0d preempts where none was due", total_preempts));
    end
  endtask

  // ---------------------------------------------------------------------------
  // R1 and case S1: back-pressure on every dispatch port, requeue storm,
  // completion bursts
  // ---------------------------------------------------------------------------
  task automatic run_backpressure();
    watchdog_cycles = 20000;
    configure_mix(8'hFF);

    // Every dispatch port held low until the output FIFOs of the slices
    // are full, then opened
    for (int k = 0; k < NUM_SLICES; k++) begin
      ready_mode[k] = 2;
    end
    for (int n = 0; n < 12; n++) begin
      for (int k = 0; k < NUM_SLICES; k++) begin
        void'(send(k, 1 + n % 2, 0));
      end
    end
    wait_ingress_empty(400, "held dispatch ports");
    wait_cycles(100);
    for (int k = 0; k < NUM_SLICES; k++) begin
      ready_mode[k] = (k < 4) ? 1 : 3;
      ready_percent[k] = (k < 4) ? 45 : 75;
    end

    // Random traffic under back-pressure
    for (int n = 0; n < 1000; n++) begin
      int m;
      m = short_method();
      if ($urandom_range(49) == 0) begin
        m = 6 + n % 2;
      end
      void'(send($urandom_range(7), m, $urandom_range(1)));
    end
    wait_ingress_empty(6000, "back-pressure traffic");

    // Requeue storm on slice 1
    for (int c = 0; c < 16; c++) begin
      void'(send(1, (c < 8) ? 9 : 14, 0));
    end
    wait_cycles(150);
    for (int c = 0; c < 16; c++) begin
      void'(send(1, 1, 0));
    end
    wait_cycles(300);

    // Completion burst: held calls on four slices end together
    for (int c = 0; c < 64; c++) begin
      void'(send(2 + (c % 4) + ((c % 4) >= 2 ? 2 : 0), 9, 0));
    end
    wait_ingress_empty(3000, "held calls");
    wait_cycles(200);
    end_phase("back-pressure", 8000);
    for (int k = 0; k < NUM_SLICES; k++) begin
      ready_mode[k] = 0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // R2, R3, R8 and case S3 on slice 2 (its partner disabled), then every
  // core of every slice preempted
  // ---------------------------------------------------------------------------
  task automatic run_preempt();
    int methods [] = '{30, 31, 32, 33, 34, 35, 36, 37, 38, 39, 40, 41, 42, 43, 44, 45};
    int classes [] = '{ 0, 0, 0, 1, 2, 3, 1, 0, 2, 2, 1, 0, 0, 2, 1, 3};
    int costs   [] = '{3000, 4000, 2500, 100, 200, 10, 900, 600, 300, 700, 3000, 4000, 2500, 100, 900, 300};
    int h;
    int v;
    int w;
    int x;
    int r1;
    int r2;
    int a;
    int b;
    int c;
    int d [5];
    watchdog_cycles = 60000;
    configure_batch(8'h04, methods, classes, costs);
    host_rule(30, -1, 2);
    host_rule(31, -1, 1000);
    host_rule(32, 50, 2);
    host_rule(33, 100, 2);
    host_rule(34, 300, 2);
    host_rule(35, 10, 2);
    host_rule(36, -1, 2);
    host_rule(37, 30, 2);
    host_rule(38, 50, 2);
    host_rule(39, 30, 2);
    host_rule(40, -1, 2);
    host_rule(41, -1, 100000);
    host_rule(42, 40, 2);
    host_rule(43, 200, 2);
    host_rule(44, 30, 2);
    host_rule(45, 30, 2);
    set_enable(6, 16'h0000);
    set_enable(2, 16'h0060);

    // R3: a slow yield must not hide the entries of the victim's ring
    h = send(2, 30, 0);
    expect_message(2, h, 0);
    wait_dispatched(h, 200, "R3");
    v = send(2, 31, 0);
    expect_message(2, v, 0);
    wait_dispatched(v, 200, "R3");
    w = send(2, 32, 0);
    wait_cycles(80);
    if (e_dispatches[w] != 0) begin
      fail("R3: an equal-bin request was sent while both cores were busy");
    end
    x = send(2, 33, 0);
    expect_message(2, x, 1);
    expect_message(2, w, 0);
    expect_message(2, v, 0);
    wait_dispatched(x, 200, "R3 preempt");
    if (e_core[x] != 6) begin
      fail($sformatf("R3: preempt took core %0d, the younger equal-bin call ran on core 6", e_core[x]));
    end
    wait_cycles(20);
    release_entry(h);
    wait_dispatched(w, 80, "R3: entry behind a reserved victim slot");
    wait_count(v, 2, 1600, "R3: slow-yield victim");
    end_phase("R3", 3000);

    // R2: the preempting call must not be preempted before the first answer
    set_enable(2, 16'h0020);
    v = send(2, 31, 0);
    expect_message(2, v, 0);
    wait_dispatched(v, 200, "R2");
    r1 = send(2, 34, 0);
    expect_message(2, r1, 1);
    wait_dispatched(r1, 200, "R2 first preempt");
    r2 = send(2, 35, 0);
    expect_message(2, r2, 0);
    expect_message(2, v, 0);
    wait_dispatched(r2, 600, "R2 second request");
    wait_count(v, 2, 1600, "R2: victim after its slow yield");
    end_phase("R2", 3000);

    // R8: equal bin never preempts, a lower bin does, the victim goes first
    a = send(2, 36, 0);
    expect_message(2, a, 0);
    wait_dispatched(a, 200, "R8");
    b = send(2, 37, 0);
    wait_cycles(80);
    if (e_dispatches[b] != 0) begin
      fail("R8: an equal-bin request preempted or was sent");
    end
    c = send(2, 38, 0);
    expect_message(2, c, 1);
    expect_message(2, a, 0);
    expect_message(2, b, 0);
    wait_count(a, 2, 400, "R8 victim at the front of its bin");
    release_entry(a);
    wait_dispatched(b, 200, "R8 equal-bin request");
    end_phase("R8 preempt", 2000);

    // R8: arrival order across classes inside one bin
    set_enable(2, 16'h0000);
    d[0] = send(2, 44, 0);
    d[1] = send(2, 37, 0);
    d[2] = send(2, 39, 0);
    d[3] = send(2, 44, 0);
    d[4] = send(2, 45, 0);
    expect_message(2, d[4], 0);
    for (int n = 0; n < 4; n++) begin
      expect_message(2, d[n], 0);
    end
    wait_ingress_empty(200, "R8 class order");
    wait_cycles(60);
    set_enable(2, 16'h0001);
    wait_dispatched(d[3], 1000, "R8 class order");
    end_phase("R8 class order", 2000);

    // Case S3: a yield requeue racing a pop of the same ring
    set_enable(2, 16'h0060);
    for (int delta = -3; delta <= 3; delta++) begin
      int f;
      int p;
      int y;
      int base;
      f = send(2, 40, 0);
      wait_dispatched(f, 200, "case S3");
      v = send(2, 41, 0);
      wait_dispatched(v, 200, "case S3");
      x = send(2, 42, 0);
      y = send(2, 42, 0);
      wait_ingress_empty(100, "case S3");
      wait_cycles(30);
      p = send(2, 43, 0);
      wait_dispatched(p, 200, "case S3 preempt");
      if (e_core[p] != 6) begin
        fail($sformatf("case S3: preempt took core %0d, expected the younger call on core 6", e_core[p]));
      end
      wait_cycles(30);
      base = now + 4;
      set_event_time(f, base);
      set_event_time(v, base + delta);
      wait_dispatched(x, 400, "case S3 head");
      wait_count(v, 2, 400, "case S3 requeued victim");
      wait_dispatched(y, 600, "case S3 second entry");
      if (e_msg_serial[y] < e_msg_serial[x] || e_msg_serial[y] < e_msg_serial[v]) begin
        fail($sformatf("case S3 (offset %0d): the entry behind the head overtook it or the requeued victim", delta));
      end
      end_phase("case S3", 2000);
    end
    set_enable(6, 16'hFFFF);
    set_enable(2, 16'hFFFF);
    preempt_every_core();
    preempt_room_by_class();
    preempt_twice_by_class();
    preempt_bin_window();
    preempt_meets_completion();
    requeue_every_position();
  endtask

  // Every core of every slice preempted once, youngest first among equal
  // bins, with preempting requests in bins 0 to 6. The victims carry tags
  // with the low half all ones, then go back to the front of bin 7 and
  // leave it in the reverse order of their preempts.
  task automatic preempt_every_core();
    int methods [] = '{90, 91, 92, 93, 94, 95, 96, 97, 98, 99, 100};
    int classes [] = '{ 0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2};
    int costs   [] = '{100000, 100000, 100000, 100000, 20, 40, 100, 200, 300, 600, 1500};
    int order [16] = '{3, 0, 15, 14, 13, 12, 11, 10, 9, 8, 7, 6, 5, 4, 2, 1};
    int victim [NUM_SLICES][16];
    int preempter [NUM_SLICES][16];
    configure_batch(8'hFF, methods, classes, costs);
    foreach (methods[n]) begin
      host_rule(methods[n], -1, 2);
    end

    // Sixteen held calls in bin 7, then cores 0 and 3 again as the youngest
    for (int c = 0; c < 16; c++) begin
      for (int k = 0; k < NUM_SLICES; k++) begin
        victim[k][c] = send_tagged(k, 90 + c % 4, {8'(k), 8'(c), 16'hFFFF});
      end
    end
    for (int k = 0; k < NUM_SLICES; k++) begin
      wait_dispatched(victim[k][15], 400, "every core");
      release_entry(victim[k][0]);
      release_entry(victim[k][3]);
    end
    wait_cycles(40);
    for (int k = 0; k < NUM_SLICES; k++) begin
      victim[k][0] = send_tagged(k, 91, {8'(k), 8'(16), 16'hFFFF});
      victim[k][3] = send_tagged(k, 92, {8'(k), 8'(17), 16'hFFFF});
    end
    for (int k = 0; k < NUM_SLICES; k++) begin
      wait_dispatched(victim[k][3], 200, "every core");
      if (e_core[victim[k][0]] != 0 || e_core[victim[k][3]] != 3) begin
        fail($sformatf("every core: slice %0d sent the calls to cores %0d and %0d, the idle cores were 0 and 3",
                       k, e_core[victim[k][0]], e_core[victim[k][3]]));
      end
    end
    wait_cycles(20);

    // One preempt at a time on each slice
    for (int n = 0; n < 16; n++) begin
      for (int k = 0; k < NUM_SLICES; k++) begin
        preempter[k][n] = send(k, 94 + n % 7, 0);
        expect_message(k, preempter[k][n], 1);
      end
      for (int k = 0; k < NUM_SLICES; k++) begin
        wait_dispatched(preempter[k][n], 300, $sformatf("every core: preempt %0d", n));
        if (e_dispatches[preempter[k][n]] != 0 && e_core[preempter[k][n]] != order[n]) begin
          fail($sformatf("every core: preempt %0d on slice %0d took core %0d, the youngest call in bin 7 ran on core %0d",
                         n, k, e_core[preempter[k][n]], order[n]));
        end
      end
      wait_cycles(8);
    end

    // Victims back from the front of bin 7, one per freed core
    for (int k = 0; k < NUM_SLICES; k++) begin
      for (int n = 15; n >= 0; n--) begin
        expect_message(k, victim[k][order[n]], 0);
      end
    end
    wait_cycles(40);
    for (int n = 0; n < 16; n++) begin
      for (int k = 0; k < NUM_SLICES; k++) begin
        release_entry(preempter[k][n]);
      end
      wait_cycles(4);
    end
    for (int k = 0; k < NUM_SLICES; k++) begin
      for (int c = 0; c < 16; c++) begin
        wait_count(victim[k][c], 2, 600, "every core: victim");
      end
    end
    end_phase("every core", 3000);
  endtask

  // ---------------------------------------------------------------------------
  // R4: enable mask changes, slices 1 and 5
  // ---------------------------------------------------------------------------
  task automatic run_enable();
    int methods [] = '{50, 51, 52, 53, 54};
    int classes [] = '{3, 1, 0, 2, 0};
    int costs   [] = '{100000, 2000, 100, 40, 100000};
    logic [15:0] masks [5] = '{16'h00FF, 16'hF0F0, 16'h0001, 16'h7FFE, 16'hFFFF};
    int q;
    int s;
    watchdog_cycles = 20000;
    configure_batch(8'h22, methods, classes, costs);
    host_rule(50, -1, 2);
    host_rule(51, -1, 2);
    host_rule(52, 50, 2);
    host_rule(53, 40, 2);
    host_rule(54, 50, 2);
    set_enable(5, 16'h0000);
    set_enable(1, 16'hFFFE);

    // Fifteen held calls, the longest on core 9 (bin 7, the others bin 6)
    for (int c = 1; c < 16; c++) begin
      int i;
      i = send(1, (c == 9) ? 50 : 51, 0);
      wait_dispatched(i, 200, "R4 set-up");
      if (e_core[i] != c) begin
        fail($sformatf("R4: call went to core %0d, the lowest idle enabled core was %0d", e_core[i], c));
      end
    end
    set_enable(1, 16'hFDFE);

    // Only disabled cores idle: a cheaper request must still preempt
    q = send(1, 52, 0);
    expect_message(1, q, 1);
    wait_dispatched(q, 200, "R4 preempt with a disabled idle core");
    if (e_core[q] != 15) begin
      fail($sformatf("R4: preempt took core %0d, expected the youngest longest enabled call on core 15", e_core[q]));
    end
    wait_cycles(200);

    // The partner must be able to steal from it
    set_enable(5, 16'h0001);
    s = send(1, 54, 0);
    wait_dispatched(s, 300, "R4 steal from a slice whose idle core is disabled");
    if (e_slice[s] != 5) begin
      fail("R4: the waiting request was not stolen by the partner");
    end
    end_phase("R4 held calls", 3000);

    // Mask changes in mid-traffic
    set_enable(5, 16'hFFFF);
    for (int n = 0; n < 900; n++) begin
      void'(send((n % 3 == 0) ? 5 : 1, (n % 2 == 1) ? 52 : 53, $urandom_range(2)));
    end
    for (int n = 0; n < 5; n++) begin
      logic [15:0] mask;
      int longest;
      int longest_left;
      wait_cycles(250);
      mask = masks[n];
      longest = -1;
      longest_left = -1;
      for (int c = 0; c < 16; c++) begin
        int call;
        call = h_call[16 + c];
        if (call >= 0 && e_state[call] == ST_RUNNING && h_start[16 + c] + m_run[e_method[call]] > longest_left) begin
          longest = c;
          longest_left = h_start[16 + c] + m_run[e_method[call]];
        end
      end
      if (longest >= 0 && mask != 16'hFFFF) begin
        mask[longest] = 1'b0;
      end
      if (mask == 16'h0000) begin
        mask = 16'h8000;
      end
      set_enable(1, mask);
    end
    wait_ingress_empty(8000, "R4 traffic");
    set_enable(1, 16'hFFFF);
    end_phase("R4 traffic", 4000);
  endtask

  // ---------------------------------------------------------------------------
  // Refinement queue on slice k: spaced samples, then sample bursts that
  // overflow the queue while a ring write to the method is performed
  // ---------------------------------------------------------------------------
  // Each burst measures exactly the cost of the word written during it, so
  // a refinement that reads after the write keeps the word, and one that read
  // before it must be cancelled. A stale write would leave the cost below the
  // measured value for good, since refinement from below never reaches it.
  task automatic refine_queue(input int k);
    int calls [16];
    int estimate;
    int measured;
    int dropped;
    logic [7:0] slices;
    int hop;
    logic [31:0] word;
    logic [31:0] drops_then;
    logic [31:0] drops_now;
    slices = 8'(1 << k);
    hop = k + 1;
    write_methods(slices, 63, 1, 400, 0);
    host_rule(63, 60000, 2);
    ring_read(hop, REG_DROP_SAMPLE, drops_then);

    // Spaced samples, each applied in turn
    measured = 1600;
    m_measure[63] = measured;
    for (int n = 0; n < 16; n++) begin
      calls[n] = send(k, 63, 0);
    end
    for (int n = 0; n < 16; n++) begin
      wait_dispatched(calls[n], 200, "spaced samples");
    end
    for (int n = 0; n < 16; n++) begin
      set_event_time(calls[n], now + 1 + 8 * n);
    end
    wait_quiet(400, "spaced samples");
    estimate = 400;
    for (int n = 0; n < 16; n++) begin
      estimate = refined(estimate, measured);
    end
    word = {10'd0, 2'd1, 20'(estimate)};
    ring_check(hop, 16'd63, word, $sformatf("slice %0d refinement of spaced samples", k));
    ring_check(hop, REG_DROP_SAMPLE, drops_then, $sformatf("slice %0d DROP_SAMPLE after spaced samples", k));
    mw_old[k][63] = mw[k][63];
    mw[k][63] = word;

    // Bursts with a ring write to the method
    for (int trial = 0; trial < 4; trial++) begin
      int id;
      measured = 2000 + 400 * trial;
      m_measure[63] = measured;
      word = {10'(10'h1A5 + trial), 2'(2 + trial % 2), 20'(measured)};
      for (int n = 0; n < 16; n++) begin
        calls[n] = send(k, 63, 0);
      end
      for (int n = 0; n < 16; n++) begin
        wait_dispatched(calls[n], 200, "sample burst");
      end
      wait_cycles(20);
      mw_old[k][63] = mw[k][63];
      mw[k][63] = word;
      mw_change[k][63] = NEVER;
      id = ring_enqueue(hop, 2, 16'd63, word);

      // The write reaches the method table of slice 0 about 25 cycles after
      // it is sent, and each further hop adds about eight. The burst is
      // released that much later, so it still has samples queued then.
      wait_cycles(1 + 5 * trial + 8 * k);
      for (int n = 0; n < 16; n++) begin
        set_event_time(calls[n], now + 1);
      end
      ring_wait(id);
      mw_change[k][63] = now + 40;
      wait_quiet(600, "sample burst");
      ring_check(hop, 16'd63, word, $sformatf("slice %0d ring write during a sample burst", k));
      ring_read(hop, REG_DROP_SAMPLE, drops_now);
      dropped = int'(drops_now - drops_then);
      note($sformatf("sample burst slice %0d trial %0d: %0d of 16 samples dropped", k, trial, dropped));
      if (dropped < 1 || dropped > 12) begin
        fail($sformatf("sample burst slice %0d trial %0d: DROP_SAMPLE rose by %0d, expected 1 to 12 of 16 back-to-back samples",
                       k, trial, dropped));
      end
      drops_then = drops_now;
    end
  endtask

  // A refinement held between its read and its write by an enqueue stream
  // on slice k, with one idle cycle for the read. A ring write of the method
  // sent after that cycle waits 16 cycles and then goes first while the
  // refinement waits to write, so it cancels the refinement. Six samples
  // reach the four-entry queue during the stream, so two are dropped, and the
  // samples that follow the cancelled one refine the written word. Every
  // sample is thus dropped, refines the written word (seen in the final
  // estimate) or is cancelled, and the cancels are counted. The cores of
  // slice k and its partner are disabled, so the stream only fills rings and
  // nothing is stolen. Two trials send the write 0 and 12 cycles after the
  // idle cycle, less the extra ring time to slice k.
  task automatic refine_cancel_count(input int k);
    int methods [] = '{64, 65, 66, 67, 68, 69, 70, 71};
    int classes [] = '{0, 1, 2, 3, 0, 1, 2, 3};
    int costs   [] = '{1500, 1500, 1500, 1500, 3000, 3000, 3000, 3000};
    logic [7:0] slices;
    int hop;
    int measured;
    int cancels;
    logic [31:0] drops_then;
    logic [31:0] drops_now;
    slices = 8'(1 << k);
    hop = k + 1;
    configure_batch(slices, methods, classes, costs);
    for (int n = 0; n < 8; n++) begin
      host_rule(64 + n, 2, 2);
    end
    measured = 6000;
    host_rule(63, 60000, 2);
    m_measure[63] = measured;
    write_methods(slices, 63, 1, 3000, 0);
    ring_read(hop, REG_DROP_SAMPLE, drops_then);
    cancels = 0;
    for (int trial = 0; trial < 2; trial++) begin
      int calls  [6];
      int stream [$];
      int id;
      int applied;
      int lost;
      int estimate;
      logic [31:0] word;
      logic [31:0] data;

      // Six calls of the method, then every core of the row disabled
      set_enable(k, 16'h003F);
      set_enable(partner(k), 16'h0000);
      for (int n = 0; n < 6; n++) begin
        calls[n] = send(k, 63, 0);
      end
      for (int n = 0; n < 6; n++) begin
        wait_dispatched(calls[n], 200, "cancel count");
      end
      set_enable(k, 16'h0000);

      // Stream with one idle cycle ahead of descriptor 34; the samples
      // reach the queue before it
      for (int n = 0; n < 100; n++) begin
        stream.push_back(send(k, 64 + n % 8, (n == 34) ? 1 : 0));
      end
      wait_accepted(stream[2], 100);
      for (int n = 0; n < 6; n++) begin
        set_event_time(calls[n], now + 1);
      end

      // Each ring hop past slice 0 adds about eight cycles before the write
      // reaches the method table, so the write leaves that much earlier in
      // the stream. Sent later, it lands after the stream and a sample is
      // applied to the old word before it.
      wait_accepted(stream[34 - 8 * k], 100);
      wait_cycles(12 * trial);
      word = {10'(10'h2C3 + trial), 2'd2, 20'd4000};
      mw_old[k][63] = mw[k][63];
      mw[k][63] = word;
      mw_change[k][63] = NEVER;
      id = ring_enqueue(hop, 2, 16'd63, word);
      wait_ingress_empty(200, "cancel count");
      ring_wait(id);
      mw_change[k][63] = now + 40;

      // Samples applied to the written word, dropped and cancelled, read
      // before the stream's own calls give samples
      ring_read(hop, 16'd63, data);
      ring_read(hop, REG_DROP_SAMPLE, drops_now);
      set_enable(k, 16'hFFFF);
      wait_quiet(1000, "cancel count");
      set_enable(partner(k), 16'hFFFF);
      applied = -1;
      estimate = 4000;
      for (int n = 0; n <= 6; n++) begin
        if (applied < 0 && data == {word[31:20], 20'(estimate)}) begin
          applied = n;
        end
        estimate = refined(estimate, measured);
      end
      lost = 6 - int'(drops_now - drops_then) - applied;
      if (applied >= 0) begin
        note($sformatf("cancel count slice %0d trial %0d: %0d samples dropped, %0d applied after the ring write, %0d cancelled",
                       k, trial, drops_now - drops_then, applied, lost));
      end
      if (applied < 0) begin
        fail($sformatf("cancel count slice %0d trial %0d: method word %h is not the written word %h refined by its samples",
                       k, trial, data, word));
      end else if (lost < 0 || lost > 1) begin
        fail($sformatf("cancel count slice %0d trial %0d: %0d samples neither dropped nor applied, at most one can be cancelled",
                       k, trial, lost));
      end else begin
        cancels += lost;
      end
      mw[k][63] = data;
      ring_read(hop, REG_DROP_SAMPLE, drops_then);
    end
    if (cancels == 0) begin
      fail($sformatf("cancel count: no ring write cancelled a refinement on slice %0d", k));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Refinement queue, case S5, R5, the ring reset alone in mid-traffic, then
  // register fields and counter writes
  // ---------------------------------------------------------------------------
  task automatic run_ring();
    logic [31:0] data;
    int cut;
    int after;
    int pending;
    watchdog_cycles = 30000;
    counter_write_check();
    refine_queue(0);
    refine_queue(4);
    refine_cancel_count(0);
    refine_cancel_count(4);

    // Case S5: ring writes while the refinement engine works on the method
    write_methods(8'h04, 60, 0, 800, 0);
    host_rule(60, 20, 2);
    m_measure[60] = 100;
    make_volatile(2, 60);
    for (int n = 0; n < 360; n++) begin
      void'(send(2, 60, 1));
    end
    wait_cycles(150);
    write_methods(8'h04, 60, 2, 300, 10'h2A5);
    make_volatile(2, 60);
    wait_cycles(120);
    write_methods(8'h04, 60, 1, 300, 10'h155);
    make_volatile(2, 60);
    wait_cycles(120);
    write_methods(8'h04, 60, 3, 300, 10'h0F0);
    make_volatile(2, 60);
    wait_ingress_empty(3000, "case S5 traffic");
    end_phase("case S5", 3000);
    ring_read(3, 16'd60, data);
    if (data[31:22] != 10'h0F0 || data[21:20] != 2'd3 || data[19:0] < 20'd100 || data[19:0] > 20'd300) begin
      fail($sformatf("case S5: method word %h after refinement, expected spare 0F0, class 3, cost 100 to 300", data));
    end
    refinement_exact();

    // Background traffic for the ring resets, with another bin base
    configure_mix(8'hFF);
    set_bin_base(8'hFF, 3);
    ring_check(5, REG_BIN_BASE, 32'd3, "BIN_BASE read back");
    for (int n = 0; n < 1400; n++) begin
      void'(send($urandom_range(7), short_method(), $urandom_range(3)));
    end
    wait_cycles(200);

    // R5: reset in mid-frame, then a write in the first ring cycle after it
    ring_drop_cut = 1'b1;
    ring_reset_length = 6;
    cut = ring_enqueue(1, 2, 16'd200, 32'h0001_2345);
    after = ring_enqueue(1, 2, 16'd201, 32'h000A_BCDE);
    ring_reset_command = 2;
    ring_wait(after);
    ring_check(1, 16'd200, 32'h0000_0400, "R5: write cut by the ring reset");
    ring_check(1, 16'd201, 32'h000A_BCDE, "R5: write in the first ring cycle after reset");

    // The same at the spine node
    ring_drop_cut = 1'b1;
    ring_reset_length = 3;
    cut = ring_enqueue(0, 2, 16'd5, 32'h0000_0002);
    after = ring_enqueue(0, 1, 16'd5, 32'h0);
    ring_reset_command = 2;
    ring_wait(after);
    ring_check(0, 16'd5, 32'h0000_0005, "R5: REMAP write cut by the ring reset");

    // Plain ring reset with a read outstanding
    pending = ring_enqueue(8, 1, REG_CNT_DSP, 32'h0);
    wait_cycles(6);
    ring_reset(5, 1'b0, 1'b0);
    ring_wait(pending);

    // Configuration survives the ring reset
    ring_check(4, REG_BIN_BASE, 32'd3, "configuration after ring reset");
    ring_check(4, REG_CORE_ENABLE, 32'h0000_FFFF, "configuration after ring reset");
    ring_check(6, 16'd4, mw[5][4], "configuration after ring reset");
    ring_check(8, 16'd7, mw[7][7], "configuration after ring reset");
    ring_check(0, 16'd3, 32'd3, "configuration after ring reset");

    wait_ingress_empty(8000, "ring reset traffic");
    end_phase("ring", 4000);
    ring_registers();
  endtask

  // Register fields, unused addresses and counter writes on every node, with
  // traffic afterwards so that the counters count on from the written values
  // and wrap. Traffic must be quiet. Accesses to one node are performed in
  // the order sent, so each read follows its write in one batch.
  task automatic ring_registers();
    logic [15:0] counters [6];
    logic [15:0] unused   [3];
    int          reads    [$];
    logic [31:0] expected [$];
    string       what     [$];
    counters[0] = REG_CNT_ENQ;
    counters[1] = REG_CNT_DSP;
    counters[2] = REG_CNT_PRE;
    counters[3] = REG_CNT_STEAL;
    counters[4] = REG_DROP_CPL;
    counters[5] = REG_DROP_SAMPLE;
    unused[0] = 16'h0102;
    unused[1] = 16'h0116;
    unused[2] = 16'hFFFF;

    // Slice registers
    for (int k = 0; k < NUM_SLICES; k++) begin
      void'(ring_enqueue(k + 1, 2, REG_BIN_BASE, {27'h7FF_FFFF, 5'(bin_base[k])}));
      reads.push_back(ring_enqueue(k + 1, 1, REG_BIN_BASE, 32'h0));
      expected.push_back(32'(bin_base[k]));
      what.push_back("BIN_BASE bits outside the field");
      void'(ring_enqueue(k + 1, 2, REG_CORE_ENABLE, {16'hA5C3, enable_now[k]}));
      reads.push_back(ring_enqueue(k + 1, 1, REG_CORE_ENABLE, 32'h0));
      expected.push_back({16'h0, enable_now[k]});
      what.push_back("CORE_ENABLE bits outside the field");
      foreach (unused[n]) begin
        void'(ring_enqueue(k + 1, 2, unused[n], 32'hFFFF_FFFF));
        reads.push_back(ring_enqueue(k + 1, 1, unused[n], 32'h0));
        expected.push_back(32'h0);
        what.push_back("unused slice address");
      end
      foreach (counters[r]) begin
        logic [31:0] value;
        value = 32'hFFFF_FFF0 - 32'(16 * r) - 32'(k);
        void'(ring_enqueue(k + 1, 2, counters[r], value));
        reads.push_back(ring_enqueue(k + 1, 1, counters[r], 32'h0));
        expected.push_back(value);
        what.push_back("counter written over the ring");
      end
    end

    // Spine registers
    for (int h = 0; h < 8; h++) begin
      void'(ring_enqueue(0, 2, 16'(h), {29'h1FFF_FFFF, 3'(remap[h])}));
      reads.push_back(ring_enqueue(0, 1, 16'(h), 32'h0));
      expected.push_back(32'(remap[h]));
      what.push_back("REMAP bits outside the field");
    end
    void'(ring_enqueue(0, 2, 16'h0008, 32'hFFFF_FFFF));
    reads.push_back(ring_enqueue(0, 1, 16'h0008, 32'h0));
    expected.push_back(32'h0);
    what.push_back("unused spine address");
    void'(ring_enqueue(0, 2, REG_CNT_ING, 32'hFFFF_FFF8));
    reads.push_back(ring_enqueue(0, 1, REG_CNT_ING, 32'h0));
    expected.push_back(32'hFFFF_FFF8);
    what.push_back("CNT_ING written over the ring");
    void'(ring_enqueue(0, 2, REG_CNT_CPL, 32'hFFFF_FFF4));
    reads.push_back(ring_enqueue(0, 1, REG_CNT_CPL, 32'h0));
    expected.push_back(32'hFFFF_FFF4);
    what.push_back("CNT_CPL written over the ring");

    // Read back
    foreach (reads[n]) begin
      ring_wait(reads[n]);
      if (fr_read[reads[n]] !== expected[n]) begin
        fail($sformatf("%s: hop %0d register %h reads %h, expected %h",
                       what[n], fr_hop[reads[n]], fr_address[reads[n]], fr_read[reads[n]], expected[n]));
      end
    end
    for (int k = 0; k < NUM_SLICES; k++) begin
      cnt_enq[k] = int'(32'hFFFF_FFF0 - 32'(k));
      cnt_dsp[k] = int'(32'hFFFF_FFE0 - 32'(k));
      cnt_pre[k] = int'(32'hFFFF_FFD0 - 32'(k));
      cnt_steal[k] = int'(32'hFFFF_FFC0 - 32'(k));
      drop_cpl[k] = int'(32'hFFFF_FFB0 - 32'(k));
    end
    cnt_ing = int'(32'hFFFF_FFF8);
    cnt_cpl = int'(32'hFFFF_FFF4);

    // Traffic across the wrap
    for (int n = 0; n < 32; n++) begin
      for (int k = 0; k < NUM_SLICES; k++) begin
        void'(send(k, short_method(), 0));
      end
    end
    for (int k = 0; k < NUM_SLICES; k++) begin
      send_stale_completion(16 * k + 5, 4000 + k);
    end
    wait_ingress_empty(2000, "counter wrap traffic");
    end_phase("counter wrap traffic", 2000);
  endtask

  // ---------------------------------------------------------------------------
  // R6: a steal response racing an enqueue burst to the same bin and class
  // ---------------------------------------------------------------------------
  task automatic run_steal();
    int methods [] = '{71, 72};
    int classes [] = '{3, 1};
    int costs   [] = '{100000, 100000};
    int offsets [] = '{-12, -4, -1, 0, 1, 2, 4, 8, 16};
    int steals_at_start;
    watchdog_cycles = 20000;
    configure_batch(8'h11, methods, classes, costs);
    host_rule(71, -1, 2);
    host_rule(72, 10, 2);
    set_enable(0, 16'h0001);
    set_enable(4, 16'h0001);
    steals_at_start = total_steals;
    foreach (offsets[t]) begin
      int h;
      int e;
      int burst [10];
      h = send(0, 71, 0);
      wait_dispatched(h, 200, "R6 set-up");
      wait_cycles(40);
      if (offsets[t] < 0) begin
        for (int n = 0; n < 10; n++) begin
          burst[n] = send(4, 72, 0);
        end
        wait_ingress_empty(200, "R6");
        wait_cycles(-offsets[t]);
        e = send(0, 72, 0);
      end else begin
        e = send(0, 72, 0);
        wait_accepted(e, 100);
        wait_cycles(offsets[t]);
        for (int n = 0; n < 10; n++) begin
          burst[n] = send(4, 72, 0);
        end
      end
      wait_dispatched(e, 1500, "R6 stolen entry");
      for (int n = 0; n < 10; n++) begin
        wait_dispatched(burst[n], 1500, "R6 burst");
      end
      end_phase("R6", 2000);
    end
    if (total_steals == steals_at_start) begin
      fail("R6: no entry was stolen");
    end
    set_enable(0, 16'hFFFF);
    set_enable(4, 16'hFFFF);
    steal_meets_requeue();
  endtask

  // A stolen entry reaches the parking register of a slice while the victim
  // of its last preempt yields, both of class 2, so that the requeue and the
  // stolen entry want the class SRAM's write port. The requeue goes first
  // and the stolen entry waits one cycle. The thief's cheap call ends ten
  // cycles after the preempt, and the victim's yield is swept over 15
  // cycles around the steal. Each slice is the thief in one half, with its
  // partner holding the entry behind a held call of the same bin.
  task automatic steal_meets_requeue();
    int methods [] = '{73, 74, 75, 76};
    int classes [] = '{2, 2, 2, 0};
    int costs   [] = '{100000, 100000, 100000, 20};
    logic [15:0] masks [NUM_SLICES];
    configure_batch(8'hFF, methods, classes, costs);
    host_rule(73, -1, 2);
    host_rule(75, 10, 2);
    host_rule(76, 10, 2);
    for (int k = 0; k < NUM_SLICES; k++) begin
      masks[k] = 16'h0001;
    end
    set_enables(masks, 8'hFF);
    for (int half = 0; half < 2; half++) begin
      for (int delay = 12; delay <= 26; delay++) begin
        int held   [4];
        int victim [4];
        int stolen [4];
        int cheap  [4];
        host_rule(74, -1, delay);
        for (int row = 0; row < 4; row++) begin
          int thief;
          thief = row + 4 * (1 - half);
          held[row] = send(partner(thief), 73, 0);
          victim[row] = send(thief, 74, 0);
        end
        for (int row = 0; row < 4; row++) begin
          wait_dispatched(victim[row], 200, "steal meets requeue");
          wait_dispatched(held[row], 200, "steal meets requeue");
        end
        for (int row = 0; row < 4; row++) begin
          stolen[row] = send(row + 4 * half, 75, 0);
        end
        wait_ingress_empty(100, "steal meets requeue");
        wait_cycles(30);
        for (int row = 0; row < 4; row++) begin
          cheap[row] = send(row + 4 * (1 - half), 76, 0);
          expect_message(row + 4 * (1 - half), cheap[row], 1);
        end
        for (int row = 0; row < 4; row++) begin
          wait_count(victim[row], 2, 400, "steal meets requeue: victim");
          release_entry(victim[row]);
        end
        for (int row = 0; row < 4; row++) begin
          wait_dispatched(stolen[row], 400, "steal meets requeue: stolen entry");
          if (e_slice[stolen[row]] != row + 4 * (1 - half)) begin
            fail($sformatf("steal meets requeue: tag %h was sent by slice %0d, not taken by its partner",
                           e_tag[stolen[row]], e_slice[stolen[row]]));
          end
        end
        end_phase("steal meets requeue", 2000);
      end
    end
    enable_all();
  endtask

  // ---------------------------------------------------------------------------
  // Class order, R7, case S2 and case S6 on every slice
  // ---------------------------------------------------------------------------
  // Each bin of each slice takes 64 requests, sixteen of each class in an
  // order that differs between requests four and eight apart, so the class
  // order passes every position of every bin. The last sixteen are held
  // calls, so no core idles while a partner still has requests.
  task automatic class_order_sweep();
    int methods [36];
    int classes [36];
    int costs   [36];
    int bin_cost [8] = '{20, 40, 100, 200, 300, 600, 1500, 3000};
    logic [15:0] masks [NUM_SLICES];
    int held [NUM_SLICES][$];
    for (int m = 0; m < 36; m++) begin
      methods[m] = 160 + m;
      classes[m] = m % 4;
      costs[m] = bin_cost[min2(m / 4, 7)];
      host_rule(160 + m, (m < 32) ? 2 : -1, 2);
    end
    configure_batch(8'hFF, methods, classes, costs);
    for (int k = 0; k < NUM_SLICES; k++) begin
      masks[k] = 16'h0000;
    end
    set_enables(masks, 8'hFF);
    for (int b = 0; b < 8; b++) begin
      for (int n = 0; n < 64; n++) begin
        int m;
        m = 160 + 4 * b + (n % 4 + n / 4) % 4;
        if (b == 7 && n >= 48) begin
          m = m + 4;
        end
        for (int k = 0; k < NUM_SLICES; k++) begin
          int i;
          i = send(k, m, 0);
          expect_message(k, i, 0);
          if (m >= 192) begin
            held[k].push_back(i);
          end
        end
      end
    end
    wait_ingress_empty(5000, "class order sweep");
    wait_cycles(40);
    for (int k = 0; k < NUM_SLICES; k++) begin
      masks[k] = 16'hFFFF;
    end
    set_enables(masks, 8'hFF);
    for (int k = 0; k < NUM_SLICES; k++) begin
      foreach (held[k][n]) begin
        wait_dispatched(held[k][n], 8000, "class order sweep");
      end
    end
    end_phase("class order sweep", 3000);
  endtask

  // Every slice runs the same sequence, so no slice has an idle enabled core
  // with empty rings while its partner still holds entries: no steal moves
  // an entry out of an expected order.
  task automatic run_full();
    int methods [] = '{80, 81, 82, 83, 84, 85, 86, 87};
    int classes [] = '{0, 1, 3, 2, 0, 1, 2, 3};
    int costs   [] = '{700, 200, 50000, 5000, 700, 700, 700, 700};
    logic [15:0] none [NUM_SLICES];
    logic [15:0] one [NUM_SLICES];
    int bin5 [NUM_SLICES][$];
    int cheap [NUM_SLICES][2];
    int last [NUM_SLICES];
    watchdog_cycles = 40000;
    configure_batch(8'hFF, methods, classes, costs);
    host_rule(80, 20, 2);
    host_rule(81, 20, 2);
    host_rule(82, 20, 2);
    host_rule(83, 20, 2);
    host_rule(84, -1, 2);
    host_rule(85, 20, 2);
    host_rule(86, 20, 2);
    host_rule(87, 20, 2);
    for (int k = 0; k < NUM_SLICES; k++) begin
      none[k] = 16'h0000;
      one[k] = 16'h0001;
    end
    class_order_sweep();
    set_enables(none, 8'hFF);

    // Bin 5 one entry short of full for class 0, with other classes
    // between, so the bin's class order is long and mixed.
    for (int n = 0; n < ring_depth() - 1; n++) begin
      for (int k = 0; k < NUM_SLICES; k++) begin
        bin5[k].push_back(send(k, 80, 0));
        if (n % 3 == 1) begin
          bin5[k].push_back(send(k, 85 + (n / 3) % 3, 0));
        end
      end
    end
    wait_ingress_empty(400, "case S2");
    wait_cycles(30);

    // Case S2: two requests back to back into that ring, the second held in
    // E2. Behind them two cheap requests fill E2 and E1, and four more wait
    // in the receive FIFOs; the last is a held call.
    for (int k = 0; k < NUM_SLICES; k++) begin
      bin5[k].push_back(send(k, 80, 0));
      bin5[k].push_back(send(k, 80, 0));
      cheap[k][0] = send(k, 81, 0);
      cheap[k][1] = send(k, 81, 0);
      for (int n = 0; n < 3; n++) begin
        bin5[k].push_back(send(k, 80, 0));
      end
      last[k] = send(k, 84, 0);
      bin5[k].push_back(last[k]);
    end
    wait_ingress_empty(400, "case S2");
    wait_cycles(40);

    // Case S6: the request stalled in E1 keeps its own method word while
    // the method table is read and written for the ring.
    for (int n = 0; n < 3; n++) begin
      check_methods(82, "case S6 method read");
      write_methods(8'hFF, 83, 2, 5000 + n, 0);
    end

    // The first entry goes, then the cheap ones that were stalled, then bin
    // 5 in arrival order across its classes.
    for (int k = 0; k < NUM_SLICES; k++) begin
      expect_message(k, bin5[k][0], 0);
      expect_message(k, cheap[k][0], 0);
      expect_message(k, cheap[k][1], 0);
      for (int n = 1; n < bin5[k].size(); n++) begin
        expect_message(k, bin5[k][n], 0);
      end
    end
    set_enables(one, 8'hFF);
    for (int k = 0; k < NUM_SLICES; k++) begin
      wait_dispatched(last[k], 3000, "case S2");
    end
    end_phase("case S2", 2000);

    // R7: a ring one entry short of full, an E3 write and a preempt into it
    // together
    last_slot_sweep();
    for (int k = 0; k < NUM_SLICES; k++) begin
      one[k] = 16'hFFFF;
    end
    set_enables(one, 8'hFF);
  endtask

  // R7 on one ring of each slice per pass: ring (class (k + t + 1) % 4, bin
  // 1 + t % 7) of slice k in pass t, with BIN_BASE 11 so that the held
  // victim stays in the bin of the ring for the whole pass. The ring holds
  // fifteen entries when a bin 0 request preempts the victim into it, and a
  // request for the same ring follows at the gap of the pass. At a gap of
  // one cycle that request is in E2 in the cycle of the preempt, which must
  // win the last slot (an entry written at E3 is selectable by the next
  // D0). The first seven passes use that gap and reach every bin, the
  // others move the request to E3 and beyond.
  task automatic last_slot_sweep();
    int gaps [] = '{1, 1, 1, 1, 1, 1, 1, -1, 0, 2, 4};
    set_bin_base(8'hFF, 11);
    host_rule(100, -1, 2);
    host_rule(101, 1, 2);
    host_rule(102, 20, 2);
    write_methods(8'hFF, 102, 1, 20, 0);
    steals_expected = 1'b1;
    foreach (gaps[t]) begin
      int ids    [$];
      int victim [NUM_SLICES];
      int cheap  [NUM_SLICES];
      int fill   [NUM_SLICES][$];
      int last   [NUM_SLICES];

      // Victim and fill methods of each slice's ring
      for (int k = 0; k < NUM_SLICES; k++) begin
        int klass;
        int bin;
        klass = (k + t + 1) % 4;
        bin = 1 + t % 7;
        mw_old[k][100] = mw[k][100];
        mw_old[k][101] = mw[k][101];
        mw[k][100] = {10'd0, 2'(klass), 20'((1 << (bin + 12)) + 3)};
        mw[k][101] = {10'd0, 2'(klass), 20'((1 << (bin + 11)) + 3)};
        ids.push_back(ring_enqueue(k + 1, 2, 16'd100, mw[k][100]));
        ids.push_back(ring_enqueue(k + 1, 2, 16'd101, mw[k][101]));
      end
      foreach (ids[n]) begin
        ring_wait(ids[n]);
      end

      for (int n = 0; n < NUM_SLICES; n++) begin
        victim[row_order(n)] = send(row_order(n), 100, 0);
      end
      for (int k = 0; k < NUM_SLICES; k++) begin
        wait_dispatched(victim[k], 200, "R7 set-up");
      end
      for (int i = 0; i < ring_depth() - 1; i++) begin
        for (int n = 0; n < NUM_SLICES; n++) begin
          fill[row_order(n)].push_back(send(row_order(n), 101, 0));
        end
      end
      wait_ingress_empty(300, "R7");
      wait_cycles(20);

      // Preempt, then the request for the last slot. At a gap of zero or
      // less that request holds the slot first, so the cheap request waits
      // for the victim to end.
      for (int n = 0; n < NUM_SLICES; n++) begin
        int k;
        k = row_order(n);
        if (gaps[t] < 0) begin
          last[k] = send(k, 101, 0);
          cheap[k] = send(k, 102, 0);
        end else begin
          cheap[k] = send(k, 102, 0);
          last[k] = send(k, 101, gaps[t]);
        end
        if (gaps[t] > 0) begin
          expect_message(k, cheap[k], 1);
          expect_message(k, victim[k], 0);
        end else begin
          expect_message(k, cheap[k], 0);
        end
        foreach (fill[k][i]) begin
          expect_message(k, fill[k][i], 0);
        end
        expect_message(k, last[k], 0);
      end
      for (int k = 0; k < NUM_SLICES; k++) begin
        if (gaps[t] > 0) begin
          wait_count(victim[k], 2, 300, "R7 victim");
        end
      end
      wait_cycles(20);
      for (int k = 0; k < NUM_SLICES; k++) begin
        release_entry(victim[k]);
      end
      end_phase("R7", 3000);
    end
    steals_expected = 1'b0;
    set_bin_base(8'hFF, 4);
  endtask

  // ---------------------------------------------------------------------------
  // Core reset alone in mid-traffic, then every port in its first cycle
  // ---------------------------------------------------------------------------
  task automatic run_reset();
    int id0;
    int id1;
    int pending;
    watchdog_cycles = 20000;
    configure_mix(8'hFF);
    for (int n = 0; n < 1500; n++) begin
      int m;
      m = short_method();
      if ($urandom_range(39) == 0) begin
        m = 9;
      end
      void'(send($urandom_range(7), m, $urandom_range(2)));
    end
    wait_cycles(500);

    // Reset with a ring read in flight
    pending = ring_enqueue(3, 1, REG_CNT_DSP, 32'h0);
    core_reset(12);

    // Completion to a core whose call died with the reset; offered from
    // the first cycle, together with the next descriptor
    send_stale_completion(3 * 16 + 2, 5);

    // Method writes answered busy through the walk, then done
    mw_old[1][0] = mw[1][0];
    mw[1][0] = 32'h0010_0123;
    mw_change[1][0] = NEVER;
    mw_old[1][255] = mw[1][255];
    mw[1][255] = 32'h0020_0456;
    mw_change[1][255] = NEVER;
    id0 = ring_enqueue(2, 2, 16'd0, 32'h0010_0123);
    id1 = ring_enqueue(2, 2, 16'd255, 32'h0020_0456);
    wait_ready("core reset");
    ring_wait(id0);
    ring_wait(id1);
    mw_change[1][0] = now + 40;
    mw_change[1][255] = now + 40;
    ring_wait(pending);
    ring_check(2, 16'd0, 32'h0010_0123, "method write through the reset walk");
    ring_check(2, 16'd255, 32'h0020_0456, "method write through the reset walk");
    ring_check(2, REG_CORE_ENABLE, 32'h0000_FFFF, "CORE_ENABLE after core reset");

    wait_ingress_empty(10000, "reset traffic");
    end_phase("reset", 6000);
  endtask

  // ---------------------------------------------------------------------------
  // Directed cases from the reference model
  // ---------------------------------------------------------------------------
  task automatic case_ring_write(input int hop, input logic [15:0] address, input logic [31:0] data);
    if (hop == 0) begin
      if (address < 16'd8) begin
        remap[address] = int'(data[2:0]);
      end
      if (address == REG_CNT_ING) begin
        cnt_ing = int'(data);
      end
      if (address == REG_CNT_CPL) begin
        cnt_cpl = int'(data);
      end
      ring_write(0, address, data);
      return;
    end
    if (address < 16'h0100) begin
      write_methods(8'(1 << (hop - 1)), int'(address), int'(data[21:20]), int'(data[19:0]), int'(data[31:22]));
      return;
    end
    if (address == REG_CORE_ENABLE) begin
      set_enable(hop - 1, data[15:0]);
      return;
    end
    if (address == REG_BIN_BASE) begin
      bin_base[hop - 1] = int'(data[4:0]);
    end
    ring_write(hop, address, data);
  endtask

  task automatic play_case(input string name);
    logic [63:0] words [4096];
    int n;
    string path;
    for (int i = 0; i < 4096; i++) begin
      words[i] = '0;
    end
    path = {"tests/cases/", name, ".hex"};
    $readmemh(path, words);
    if (words[0] == 64'h0) begin
      fail($sformatf("case %s: %s is missing or empty", name, path));
      return;
    end
    note($sformatf("case %s", name));
    for (int m = 0; m < 256; m++) begin
      m_run[m] = 50;
      m_yield[m] = 2;
      m_measure[m] = 50;
    end
    n = 0;
    while (n < 4096) begin
      logic [63:0] word;
      word = words[n];
      case (word[63:56])
        8'h01: begin
          case_ring_write(int'(word[55:52]), word[47:32], word[31:0]);
          n++;
        end
        8'h02: begin
          while (n + 1 < 4096 && words[n][63:56] == 8'h02) begin
            ingress_queue.push_back(make_raw_entry(words[n + 1], int'(words[n][31:0])));
            n += 2;
          end
          wait_ingress_empty(20000, {"case ", name});
        end
        8'h03: begin
          m_run[word[55:48]] = int'(word[47:28]);
          m_yield[word[55:48]] = int'(word[27:8]);
          m_measure[word[55:48]] = int'(word[47:28]);
          n++;
        end
        8'h04: begin
          wait_cycles(int'(word[31:0]));
          n++;
        end
        8'h05: begin
          if (word[55:48] >= 8'(NUM_SLICES)) begin
            fail($sformatf("case %s: expect record for slice %0d", name, word[55:48]));
          end else begin
            expect_tag[word[55:48]].push_back(word[31:0]);
            expect_kind[word[55:48]].push_back(int'(word[40]));
          end
          n++;
        end
        8'h06: begin
          for (int k = 0; k < NUM_SLICES; k++) begin
            ready_mode[k] = word[k] ? 2 : 0;
          end
          n++;
        end
        8'hFF: begin
          wait_quiet(40000, {"case ", name});
          check_expectations({"case ", name});
          return;
        end
        default: begin
          fail($sformatf("case %s: unknown record %h at word %0d", name, word, n));
          return;
        end
      endcase
    end
    fail($sformatf("case %s: no end record", name));
  endtask

  task automatic run_cases(input string names [$]);
    watchdog_cycles = 60000;
    foreach (names[n]) begin
      if (n > 0) begin
        core_reset(8);
        wait_ready("case reset");
      end
      play_case(names[n]);
      for (int k = 0; k < NUM_SLICES; k++) begin
        ready_mode[k] = 0;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Exact outcomes: counter writes, refinement, victim ring and bin, a
  // completion meeting its preempt, requeues at every class order position
  // ---------------------------------------------------------------------------
  // Every counter of every slice written and read back, then cleared. Only
  // while no traffic runs and the bench's counts are 0.
  task automatic counter_write_check();
    logic [15:0] regs [6] = '{REG_CNT_ENQ, REG_CNT_DSP, REG_CNT_PRE, REG_CNT_STEAL, REG_DROP_CPL, REG_DROP_SAMPLE};
    int ids [$];

    // Distinct value per slice and counter
    for (int r = 0; r < 6; r++) begin
      for (int k = 0; k < NUM_SLICES; k++) begin
        ids.push_back(ring_enqueue(k + 1, 2, regs[r], {8'(k), 8'(r), 16'hA5C3}));
      end
    end
    foreach (ids[n]) begin
      ring_wait(ids[n]);
    end
    ids.delete();

    for (int r = 0; r < 6; r++) begin
      for (int k = 0; k < NUM_SLICES; k++) begin
        ids.push_back(ring_enqueue(k + 1, 1, regs[r], 32'h0));
      end
    end
    foreach (ids[n]) begin
      ring_wait(ids[n]);
      if (fr_read[ids[n]] !== {8'(n % NUM_SLICES), 8'(n / NUM_SLICES), 16'hA5C3}) begin
        fail($sformatf("counter write: slice %0d register %h reads %h after a write of %h", n % NUM_SLICES,
                       regs[n / NUM_SLICES], fr_read[ids[n]], {8'(n % NUM_SLICES), 8'(n / NUM_SLICES), 16'hA5C3}));
      end
    end
    ids.delete();

    // Back to the bench's counts
    for (int r = 0; r < 6; r++) begin
      for (int k = 0; k < NUM_SLICES; k++) begin
        ids.push_back(ring_enqueue(k + 1, 2, regs[r], 32'h0));
      end
    end
    foreach (ids[n]) begin
      ring_wait(ids[n]);
    end
  endtask

  function automatic int refined_cost(input int old, input int measured);
    return clamp_cost(old + ((measured - old) >>> 3));
  endfunction

  // Two samples of one method on every slice, a rise and a fall, read back
  // exactly. The method that differs from it in one address bit keeps its
  // word. On slice 5 an enqueue stream of two reads and a gap holds the
  // write of each refinement for one more cycle.
  task automatic refinement_exact();
    int method;
    int other;
    int measures [2] = '{1800, 100};
    int expected;
    method = 232;
    other = 234;
    write_methods(8'hFF, method, 1, 1000, 10'h155);
    write_methods(8'hFF, other, 2, 777, 10'h0AA);
    write_methods(8'h20, 236, 2, 5000, 0);
    write_methods(8'h20, 237, 3, 5000, 0);
    host_rule(method, 10, 2);
    host_rule(236, -1, 2);
    host_rule(237, -1, 2);
    expected = 1000;
    foreach (measures[n]) begin
      int calls [NUM_SLICES];
      m_measure[method] = measures[n];
      for (int k = 0; k < NUM_SLICES; k++) begin
        calls[k] = send(k, method, 0);
      end
      for (int s = 0; s < 30; s++) begin
        void'(send(5, 236 + s % 2, (s % 2 == 0) ? 1 : 0));
      end
      for (int k = 0; k < NUM_SLICES; k++) begin
        wait_dispatched(calls[k], 200, "refinement");
      end
      wait_ingress_empty(200, "refinement");
      wait_cycles(40);
      expected = refined_cost(expected, measures[n]);
      for (int k = 0; k < NUM_SLICES; k++) begin
        mw[k][method] = {10'h155, 2'd1, 20'(expected)};
      end
      check_methods(method, "refinement");
      check_methods(other, "refinement of a neighbouring method");
      end_phase("refinement", 2000);
    end
  endtask

  // Enables of one round: core k + 4 * round (modulo 16) on slice k, so
  // that over four rounds every core number runs on an R0 slice and on an
  // MY slice.
  task automatic enable_one_core(input int round);
    logic [15:0] masks [NUM_SLICES];
    for (int k = 0; k < NUM_SLICES; k++) begin
      masks[k] = 16'(1 << one_core(k, round));
    end
    set_enables(masks, 8'hFF);
  endtask

  function automatic int one_core(input int k, input int round);
    return (k + 4 * round) % 16;
  endfunction

  // Slices in row order (0, 4, 1, 5, ...), so that the two slices of a row
  // get their requests one cycle apart and are busy or idle together.
  function automatic int row_order(input int n);
    return (n % 2 == 0) ? n / 2 : n / 2 + 4;
  endfunction

  task automatic enable_all();
    logic [15:0] masks [NUM_SLICES];
    for (int k = 0; k < NUM_SLICES; k++) begin
      masks[k] = 16'hFFFF;
    end
    set_enables(masks, 8'hFF);
  endtask

  // The ring of another class in the victim's bin is full while the
  // victim's own ring is empty, so the preempt goes ahead. Every core number
  // runs the victim on two slices. The last fills of a slice may be taken
  // by its partner.
  task automatic preempt_room_by_class();
    int methods [] = '{240, 241, 242};
    int classes [] = '{0, 1, 2};
    int costs   [] = '{100000, 100000, 20};
    configure_batch(8'hFF, methods, classes, costs);
    host_rule(240, -1, 2);
    host_rule(241, 10, 2);
    host_rule(242, 20, 2);
    steals_expected = 1'b1;
    for (int round = 0; round < 4; round++) begin
      int held  [NUM_SLICES];
      int cheap [NUM_SLICES];
      int fill  [NUM_SLICES][$];
      enable_one_core(round);
      for (int n = 0; n < NUM_SLICES; n++) begin
        int k;
        k = row_order(n);
        held[k] = send(k, 240, 0);
        expect_message(k, held[k], 0);
      end
      for (int k = 0; k < NUM_SLICES; k++) begin
        wait_dispatched(held[k], 200, "victim ring by class");
      end

      // Ring of class 1 in bin 7 full
      for (int i = 0; i < ring_depth(); i++) begin
        for (int n = 0; n < NUM_SLICES; n++) begin
          fill[row_order(n)].push_back(send(row_order(n), 241, 0));
        end
      end
      wait_ingress_empty(400, "victim ring by class");
      wait_cycles(30);

      for (int n = 0; n < NUM_SLICES; n++) begin
        int k;
        k = row_order(n);
        cheap[k] = send(k, 242, 0);
        expect_message(k, cheap[k], 1);
        expect_message(k, held[k], 0);
        foreach (fill[k][i]) begin
          expect_message(k, fill[k][i], 0);
        end
      end
      for (int k = 0; k < NUM_SLICES; k++) begin
        wait_dispatched(cheap[k], 200, "victim ring by class");
        if (e_core[cheap[k]] != one_core(k, round)) begin
          fail($sformatf("victim ring by class: slice %0d preempted core %0d, the call ran on core %0d",
                         k, e_core[cheap[k]], one_core(k, round)));
        end
      end
      end_phase("victim ring by class", 3000);
    end
    steals_expected = 1'b0;
    enable_all();
  endtask

  // A call that was preempted once and runs again is preempted into the
  // ring of its own class. The victims are of classes 1 and 3, and the ring
  // of class 0 or 2 in bin 7 is full, so a victim that came back from its
  // ring with another class would find no room for its second preempt. Each
  // half of the slices runs one victim per slice while the partners are off.
  task automatic preempt_twice_by_class();
    int methods [] = '{247, 248, 249, 250, 251};
    int classes [] = '{1, 3, 0, 2, 0};
    int costs   [] = '{100000, 100000, 100000, 100000, 20};
    logic [15:0] masks [NUM_SLICES];
    configure_batch(8'hFF, methods, classes, costs);
    for (int m = 247; m <= 250; m++) begin
      host_rule(m, -1, 2);
    end
    host_rule(251, 20, 2);
    for (int half = 0; half < 2; half++) begin
      int victim [NUM_SLICES];
      int cheap  [NUM_SLICES][2];
      int fill   [NUM_SLICES][$];
      for (int k = 0; k < NUM_SLICES; k++) begin
        masks[k] = (k / 4 == half) ? 16'(1 << k) : 16'h0000;
      end
      set_enables(masks, 8'hFF);

      // First preempt and the victim back from its ring
      for (int k = 4 * half; k < 4 * half + 4; k++) begin
        victim[k] = send(k, 247 + k % 2, 0);
        expect_message(k, victim[k], 0);
      end
      for (int k = 4 * half; k < 4 * half + 4; k++) begin
        wait_dispatched(victim[k], 200, "second preempt by class");
      end
      wait_cycles(10);
      for (int k = 4 * half; k < 4 * half + 4; k++) begin
        cheap[k][0] = send(k, 251, 0);
        expect_message(k, cheap[k][0], 1);
        expect_message(k, victim[k], 0);
      end
      for (int k = 4 * half; k < 4 * half + 4; k++) begin
        wait_count(victim[k], 2, 300, "second preempt by class: victim back");
      end

      // Ring of class 0 or 2 in bin 7 full
      for (int n = 0; n < ring_depth(); n++) begin
        for (int k = 4 * half; k < 4 * half + 4; k++) begin
          fill[k].push_back(send(k, 249 + k % 2, 0));
        end
      end
      wait_ingress_empty(400, "second preempt by class");
      wait_cycles(30);

      // Second preempt, then the victim ahead of the full ring
      for (int k = 4 * half; k < 4 * half + 4; k++) begin
        cheap[k][1] = send(k, 251, 0);
        expect_message(k, cheap[k][1], 1);
        expect_message(k, victim[k], 0);
        foreach (fill[k][n]) begin
          expect_message(k, fill[k][n], 0);
        end
      end
      for (int k = 4 * half; k < 4 * half + 4; k++) begin
        wait_dispatched(cheap[k][1], 200, $sformatf("second preempt by class: slice %0d, victim of class %0d", k, 1 + 2 * (k % 2)));
      end
      for (int k = 4 * half; k < 4 * half + 4; k++) begin
        wait_count(victim[k], 3, 300, "second preempt by class: victim back again");
      end
      end_phase("second preempt by class", 3000);
    end
    enable_all();
  endtask

  // With BIN_BASE 0 a call of cost 34 is predicted in bin 4 (leading one at
  // bit 4) when it first becomes a victim, so a bin 3 request that arrived
  // right behind it must preempt it. Every core number on two slices. Both
  // victims of a row go ahead of both cheap requests, so that neither slice
  // of the row is idle when the other holds its cheap request.
  task automatic preempt_bin_window();
    int methods [] = '{243, 244};
    int classes [] = '{0, 1};
    int costs   [] = '{34, 8};
    configure_batch(8'hFF, methods, classes, costs);
    host_rule(243, -1, 2);
    host_rule(244, 20, 2);
    set_bin_base(8'hFF, 0);
    steals_expected = 1'b1;
    for (int round = 0; round < 4; round++) begin
      int victim [NUM_SLICES];
      int cheap  [NUM_SLICES];
      enable_one_core(round);
      for (int row = 0; row < 4; row++) begin
        for (int k = row; k < NUM_SLICES; k += 4) begin
          victim[k] = send(k, 243, 0);
        end
        for (int k = row; k < NUM_SLICES; k += 4) begin
          cheap[k] = send(k, 244, 0);
          expect_message(k, victim[k], 0);
          expect_message(k, cheap[k], 1);
          expect_message(k, victim[k], 0);
        end
      end
      for (int k = 0; k < NUM_SLICES; k++) begin
        wait_dispatched(cheap[k], 200, "victim bin window");
      end
      end_phase("victim bin window", 2000);
    end
    steals_expected = 1'b0;
    set_bin_base(8'hFF, 4);
    enable_all();
  endtask

  // A finished completion that reaches the slice in the cycle of its call's
  // preempt must match the preempt record and give no sample. The preempt
  // is swept over 16 cycles around the completion, and the method word
  // shows which calls gave a sample: those whose core was freed before the
  // preempt, so that the cheap request was a dispatch.
  task automatic preempt_meets_completion();
    int methods [] = '{245, 246};
    int classes [] = '{0, 1};
    int costs   [] = '{100000, 20};
    int run;
    int expected [NUM_SLICES];
    int preempted [NUM_SLICES];
    configure_batch(8'hFF, methods, classes, costs);
    run = 40;
    host_rule(245, run, 2);
    m_measure[245] = 50000;
    host_rule(246, 10, 2);
    enable_one_core(0);
    for (int k = 0; k < NUM_SLICES; k++) begin
      expected[k] = 100000;
      preempted[k] = 0;
    end
    for (int offset = 0; offset < 16; offset++) begin
      int victim [NUM_SLICES];
      int cheap  [NUM_SLICES];
      int preempts [NUM_SLICES];
      for (int n = 0; n < NUM_SLICES; n++) begin
        victim[row_order(n)] = send(row_order(n), 245, 0);
      end
      for (int k = 0; k < NUM_SLICES; k++) begin
        wait_dispatched(victim[k], 200, "preempt meets completion");
      end
      wait_cycles(run - 14 + offset);
      for (int k = 0; k < NUM_SLICES; k++) begin
        preempts[k] = cnt_pre[k];
      end
      for (int n = 0; n < NUM_SLICES; n++) begin
        cheap[row_order(n)] = send(row_order(n), 246, 0);
      end
      for (int k = 0; k < NUM_SLICES; k++) begin
        wait_dispatched(cheap[k], 200, "preempt meets completion");
      end
      wait_quiet(1000, "preempt meets completion");
      for (int k = 0; k < NUM_SLICES; k++) begin
        if (cnt_pre[k] == preempts[k]) begin
          expected[k] = refined_cost(expected[k], 50000);
        end else begin
          preempted[k]++;
        end
      end
    end
    // The sweep must reach from preempts to dispatches
    for (int k = 0; k < NUM_SLICES; k++) begin
      if (preempted[k] == 0 || preempted[k] == 16) begin
        fail($sformatf("preempt meets completion: slice %0d made %0d preempts in 16 offsets, so no offset met the completion",
                       k, preempted[k]));
      end
      mw[k][245] = {12'h0, 20'(expected[k])};
    end
    check_methods(245, "preempt meets completion");
    enable_all();
  endtask

  // Two victims go back to the front of bin b ahead of eight waiting
  // entries W, on every slice and in every bin. All slices run with
  // BIN_BASE 11, so that bins 1 to 7 each span at least 4096 cycles, and
  // slice k tests bin 1 + (k + round) % 7. The method of level L costs
  // 2^(L + 11) + 3, so its entries wait in bin L, and its held calls are
  // in bin L - 1 from their second cycle. The victims therefore come from
  // level b + 1 and only the W entries move the class order of bin b, by
  // eight positions a test (ten in bin 7, where the victims' costs clamp).
  // Over 56 rounds every bin of every slice holds a waiting entry at each
  // of the 64 positions of its class order while a requeue is written
  // ahead of it. The W entries use the two classes that the victims do
  // not, and the last of them may be taken by the partner.
  task automatic requeue_every_position();
    int methods [36];
    int classes [36];
    int costs   [36];
    logic [15:0] masks [NUM_SLICES];
    for (int level = 1; level <= 8; level++) begin
      for (int c = 0; c < 4; c++) begin
        methods[4 * (level - 1) + c] = level_method(level, c);
        classes[4 * (level - 1) + c] = c;
        costs[4 * (level - 1) + c] = (1 << (level + 11)) + 3;
        host_rule(level_method(level, c), 10, 2);
      end
    end
    for (int c = 0; c < 4; c++) begin
      methods[32 + c] = 152 + c;
      classes[32 + c] = c;
      costs[32 + c] = 20;
      host_rule(152 + c, 40, 2);
    end
    configure_batch(8'hFF, methods, classes, costs);
    set_bin_base(8'hFF, 11);
    for (int k = 0; k < NUM_SLICES; k++) begin
      masks[k] = 16'h0003;
    end
    set_enables(masks, 8'hFF);
    steals_expected = 1'b1;

    for (int round = 0; round < 56; round++) begin
      int first  [NUM_SLICES];
      int second [NUM_SLICES];
      int behind [NUM_SLICES][8];
      int cheap  [NUM_SLICES][2];

      // Two held calls of different classes
      for (int n = 0; n < NUM_SLICES; n++) begin
        int k;
        int b;
        k = row_order(n);
        b = 1 + (k + round) % 7;
        first[k] = send(k, level_method(b + 1, round % 4), 0);
        second[k] = send(k, level_method(b + 1, (round + 1) % 4), 0);
        e_hold[first[k]] = 1'b1;
        e_hold[second[k]] = 1'b1;
        expect_message(k, first[k], 0);
        expect_message(k, second[k], 0);
      end
      for (int k = 0; k < NUM_SLICES; k++) begin
        wait_dispatched(second[k], 300, "requeue position");
      end

      // W entries wait in bin b
      for (int i = 0; i < 8; i++) begin
        for (int n = 0; n < NUM_SLICES; n++) begin
          int k;
          k = row_order(n);
          behind[k][i] = send(k, level_method(1 + (k + round) % 7, (round + 2 + i % 2) % 4), 0);
        end
      end
      wait_ingress_empty(200, "requeue position");
      wait_cycles(20);

      // Both victims preempted, the younger first, and requeued
      for (int n = 0; n < NUM_SLICES; n++) begin
        int k;
        k = row_order(n);
        for (int i = 0; i < 2; i++) begin
          cheap[k][i] = send(k, 152 + (round + 2) % 4, 0);
          expect_message(k, cheap[k][i], 1);
        end
        expect_message(k, first[k], 0);
        expect_message(k, second[k], 0);
        for (int i = 0; i < 8; i++) begin
          expect_message(k, behind[k][i], 0);
        end
      end
      for (int k = 0; k < NUM_SLICES; k++) begin
        wait_count(second[k], 2, 400, "requeue position");
      end
      for (int k = 0; k < NUM_SLICES; k++) begin
        release_entry(first[k]);
        release_entry(second[k]);
      end
      wait_quiet(600, "requeue position");
    end
    check_expectations("requeue position");
    steals_expected = 1'b0;
    set_bin_base(8'hFF, 4);
    enable_all();
  endtask

  function automatic int level_method(input int level, input int klass);
    return 120 + 4 * (level - 1) + klass;
  endfunction

  // ---------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------
  // Two mutants of the top-level draw (seed 0) cannot be told apart at the
  // ports, so no run catches them:
  //   - The clock of a run table record gate inverted (slice 6, core 14).
  //     The record payload then loads at the falling edge of the preempt
  //     cycle instead of the next rising edge. Every source of the payload
  //     is a core-clock flop, so it loads the same values, and the
  //     completion match and the requeue read it only while record_valid
  //     is set, which rises at that rising edge. A preempt needs the record
  //     of its core to be free, so no reader sees the early load.
  //   - The push to the front of ring 16 (class 2, bin 0) stuck at 0
  //     (slice 5). A preempt needs a waiting entry in a lower bin than its
  //     victim, and the record keeps the victim's bin through a BIN_BASE
  //     write, so no requeue ever goes to bin 0.
  task automatic run_test(input string name);
    string cases_a [$] = '{"class_order_one_bin", "equal_bin_no_preempt", "preempt_youngest_victim",
                           "preempt_victim_finishes", "enable_mask_narrowing", "full_ring_holds_enqueue",
                           "steering_remap"};
    string cases_b [$] = '{"preempt_slow_yield", "bin_clamp_base", "refinement_sequence", "steal_from_partner"};
    case (name)
      "workload":     run_workload();
      "latency":      run_latency();
      "burst":        run_burst();
      "backpressure": run_backpressure();
      "preempt":      run_preempt();
      "enable":       run_enable();
      "ring":         run_ring();
      "steal":        run_steal();
      "full":         run_full();
      "reset":        run_reset();
      "cases_a":      run_cases(cases_a);
      "cases_b":      run_cases(cases_b);
      default:        fail($sformatf("unknown run %s", name));
    endcase

    // Counters once, at the end of every run that is not a case list
    if (name != "cases_a" && name != "cases_b") begin
      check_counters(name);
    end
    if (name == "workload") begin
      $display("FIGURE cycles %0d", now);
    end
  endtask

  // ===========================================================================
  // Main sequence
  // ===========================================================================
  initial begin
    int seed;
    now = 0;
    error_count = 0;
    first_error = "";
    checks_on = 1'b0;
    reset_seen = 1'b0;
    reset_asserted_at = 0;
    reset_released_at = 0;
    ready_after_reset = NEVER;
    entry_count = 0;
    msg_serial = 0;
    watchdog_cycles = 20000;
    draining = 1'b0;
    window_on = 1'b0;
    window_first = NEVER;
    window_last = 0;
    window_accepted = 0;
    latency_on = 1'b0;
    latency_worst = 0;
    total_preempts = 0;
    total_steals = 0;
    total_yields = 0;
    steals_expected = 1'b0;
    steals_accounted = 0;
    ing_current = -1;
    ing_gap_count = 0;
    cpl_offer = 1'b0;
    cpl_current_entry = -1;
    cpl_current_core = 0;
    fr_count = 0;
    ring_now = 0;
    ring_data_pending = -1;
    ring_have_header = 1'b0;
    ring_reset_command = 0;
    ring_reset_length = 0;
    ring_reset_count = 0;
    ring_released_at = 0;
    ring_drop_cut = 1'b0;
    ring_cut_frame = -1;
    ring_lost_frames = 0;
    for (int h = 0; h < 9; h++) begin
      hop_busy[h] = 1'b0;
    end
    for (int t = 0; t < MAX_CYCLES; t++) begin
      stall_risk[t] = 1'b0;
      stall_sum[t] = 0;
      cpl_risk[t] = 1'b0;
      cpl_sum[t] = 0;
    end
    for (int k = 0; k < NUM_SLICES; k++) begin
      request_sum[k][0] = 0;
      give_sum[k][0] = 0;
      idle_maybe[k][0] = 1'b0;
    end
    request_horizon = 0;
    faults_set_aside = 0;
    for (int m = 0; m < 256; m++) begin
      m_run[m] = 40;
      m_yield[m] = 2;
      m_measure[m] = -1;
    end
    for (int k = 0; k < NUM_SLICES; k++) begin
      seq_next[k] = 0;
      frontier[k] = -1;
      held_valid[k] = 1'b0;
      held_xfer[k] = 1'b0;
      held_msg[k] = '0;
      first_pin[k] = 0;
      first_clean[k] = 1'b0;
      clean[k] = 1'b1;
      clean_since[k] = 0;
      ready_low_at[k] = 0;
      ready_mode[k] = 0;
      ready_percent[k] = 100;
      last_message[k] = 0;
    end
    model_core_reset();

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ing_valid = 1'b0;
    ing_desc = '0;
    cpl_valid = 1'b0;
    cpl_msg = '0;
    dsp_ready = 8'hFF;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace_on = $test$plusargs("trace");
    log_slice = -1;
    log_from = 0;
    log_to = NEVER;
    void'($value$plusargs("log=%d", log_slice));
    void'($value$plusargs("log_from=%d", log_from));
    void'($value$plusargs("log_to=%d", log_to));
    void'($value$plusargs("num_bins=%d", num_bins));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end

    start_up();
    checks_on = 1'b1;
    run_test(test_name);
    final_checks();
    finish_run();
  end

endmodule
