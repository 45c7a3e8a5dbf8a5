// ============================================================================
// rqs_run_table.sv  Running calls, preempt records and victim selection
// ============================================================================

module rqs_run_table
  import rqs_pkg::*;
#(
  parameter int NUM_BINS = NUM_BINS_DEFAULT
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [4:0]                  bin_base,
  input  logic [NUM_CORES-1:0]        core_enable,

  // Decision
  output logic                        idle_any,
  output logic                        victim_ok,
  output class_t                      victim_class,
  output logic [$clog2(NUM_BINS)-1:0] victim_bin,
  input  logic                        do_dispatch,
  input  logic                        do_preempt,
  output core_t                       message_core,
  output call_id_t                    message_call_id,

  // Head entry at D1
  input  logic [63:0]                 head_entry,

  // Completions
  input  logic                        cpl_valid,
  input  logic [CPL_W-1:0]            cpl_msg,
  output logic                        cpl_hold,
  output logic                        cpl_unmatched,
  output logic                        sample_valid,
  output method_t                     sample_method,
  output cost_t                       sample_measured,

  // Victim back to its ring
  output logic                        requeue_valid,
  output class_t                      requeue_class,
  output logic [$clog2(NUM_BINS)-1:0] requeue_bin,
  output logic [63:0]                 requeue_entry,
  output logic                        release_valid,
  output class_t                      release_class,
  output logic [$clog2(NUM_BINS)-1:0] release_bin
);

  localparam int BIN_W = $clog2(NUM_BINS);

  typedef logic [BIN_W-1:0] bin_t;

  // A call is a victim candidate once its bin has passed through the
  // two-cycle victim tree, five cycles after its decision.
  localparam logic [2:0] STABLE_TREE = 3'd2;
  localparam logic [2:0] STABLE_FULL = 3'd4;

  // ==========================================================================
  // Per-core state
  // ==========================================================================

  logic [NUM_CORES-1:0] busy;
  logic [NUM_CORES-1:0] record_valid;
  call_id_t             call_id [NUM_CORES];
  logic [2:0]           stable [NUM_CORES];
  logic [3:0]           rank [NUM_CORES];
  cost_t                remaining [NUM_CORES];
  bin_t                 tree_bin [NUM_CORES];

  // Clock-gated payloads
  method_t              run_method [NUM_CORES];
  class_t               run_class [NUM_CORES];
  logic                 run_preempted [NUM_CORES];
  logic [TAG_W-1:0]     record_tag [NUM_CORES];
  method_t              record_method [NUM_CORES];
  class_t               record_class [NUM_CORES];
  cost_t                record_cost [NUM_CORES];
  call_id_t             record_call_id [NUM_CORES];
  bin_t                 record_bin [NUM_CORES];

  // ==========================================================================
  // Idle cores
  // ==========================================================================

  logic [NUM_CORES-1:0] idle;
  core_t                idle_core;

  assign idle     = ~busy & core_enable;
  assign idle_any = |idle;

  always_comb begin
    idle_core = '0;
    for (int k = NUM_CORES - 1; k >= 0; k--) begin
      if (idle[k]) begin
        idle_core = core_t'(k);
      end
    end
  end

  // ==========================================================================
  // Victim tree, two stages
  // ==========================================================================

  logic [NUM_CORES-1:0] eligible;
  logic [8:0]           tree_key [NUM_CORES];

  always_comb begin
    for (int k = 0; k < NUM_CORES; k++) begin
      eligible[k] = busy[k] && core_enable[k] && !record_valid[k] && (stable[k] >= STABLE_TREE);
      tree_key[k] = eligible[k] ? {1'b1, 4'(tree_bin[k]), rank[k]} : '0;
    end
  end

  logic [8:0] group_key [4];
  core_t      group_core [4];

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      logic [8:0] key_low;
      logic [8:0] key_high;
      core_t      core_low;
      core_t      core_high;

      key_low   = tree_key[4 * g];
      core_low  = core_t'(4 * g);
      if (tree_key[4 * g + 1] > key_low) begin
        key_low  = tree_key[4 * g + 1];
        core_low = core_t'(4 * g + 1);
      end
      key_high  = tree_key[4 * g + 2];
      core_high = core_t'(4 * g + 2);
      if (tree_key[4 * g + 3] > key_high) begin
        key_high  = tree_key[4 * g + 3];
        core_high = core_t'(4 * g + 3);
      end
      if (key_high > key_low) begin
        key_low  = key_high;
        core_low = core_high;
      end
      group_key[g]  <= key_low;
      group_core[g] <= core_low;
    end
  end

  logic  victim_valid;
  core_t victim_core;

  always_ff @(posedge clk) begin
    logic [8:0] key_low;
    logic [8:0] key_high;
    core_t      core_low;
    core_t      core_high;

    key_low   = group_key[0];
    core_low  = group_core[0];
    if (group_key[1] > key_low) begin
      key_low  = group_key[1];
      core_low = group_core[1];
    end
    key_high  = group_key[2];
    core_high = group_core[2];
    if (group_key[3] > key_high) begin
      key_high  = group_key[3];
      core_high = group_core[3];
    end
    if (key_high > key_low) begin
      key_low  = key_high;
      core_low = core_high;
    end
    victim_valid <= key_low[8];
    victim_bin   <= key_low[4 +: BIN_W];
    victim_core  <= core_low;
    victim_class <= run_class[core_low];
  end

  // Revalidation against the current state
  core_t cpl_core;

  assign cpl_core  = cpl_msg[CPL_CORE_LSB +: 4];
  assign victim_ok = victim_valid && busy[victim_core] && core_enable[victim_core] &&
                     !record_valid[victim_core] && (stable[victim_core] == STABLE_FULL);

  // ==========================================================================
  // Message target and call id
  // ==========================================================================

  logic     message;
  call_id_t next_call_id;

  assign message         = do_dispatch || do_preempt;
  assign message_core    = do_preempt ? victim_core : idle_core;
  assign message_call_id = next_call_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_call_id <= '0;
    end else if (message) begin
      next_call_id <= next_call_id + 1'b1;
    end
  end

  // ==========================================================================
  // Completion match
  // ==========================================================================

  call_id_t cpl_call_id;
  logic     cpl_yielded;
  logic     run_hit;
  logic     record_hit;

  assign cpl_call_id = cpl_msg[CPL_CALL_ID_LSB +: CALL_ID_W];
  assign cpl_yielded = cpl_msg[CPL_KIND_BIT];
  assign run_hit     = cpl_valid && busy[cpl_core] && (call_id[cpl_core] == cpl_call_id);
  assign record_hit  = cpl_valid && record_valid[cpl_core] && (record_call_id[cpl_core] == cpl_call_id);

  // A completion for the call that is preempted in the same cycle stays at
  // the FIFO head for one more cycle, where it meets the new record.
  logic collide;

  assign collide  = do_preempt && run_hit && (cpl_core == victim_core);
  assign cpl_hold = collide;

  assign cpl_unmatched   = cpl_valid && !run_hit && !record_hit;
  assign sample_valid    = run_hit && !collide && !cpl_yielded && !run_preempted[cpl_core];
  assign sample_method   = run_method[cpl_core];
  assign sample_measured = cpl_msg[CPL_MEASURE_LSB +: COST_W];

  // Requeue and release registers, applied to the ring in the next cycle.
  // The release register keeps the completion match off the ring count
  // update, and the reservation is held one cycle longer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requeue_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      requeue_valid <= record_hit && cpl_yielded;
      release_valid <= record_hit && !cpl_yielded;
    end
  end

  assign release_class = requeue_class;
  assign release_bin   = requeue_bin;

  logic [63:ENTRY_CLASS_LSB] requeue_fields;

  always_ff @(posedge clk) begin
    if (record_hit) begin
      requeue_class  <= record_class[cpl_core];
      requeue_bin    <= record_bin[cpl_core];
      requeue_fields <= {record_tag[cpl_core], record_method[cpl_core], record_cost[cpl_core],
                         record_class[cpl_core]};
    end
  end

  // The preempted flag and bit 0 are constant and stay out of the register,
  // where synthesis would tie them off and leave the rtl check no partner.
  assign requeue_entry = {requeue_fields, 1'b1, 1'b0};

  // ==========================================================================
  // Core state
  // ==========================================================================

  logic [NUM_CORES-1:0] message_to;
  logic [NUM_CORES-1:0] preempt_of;
  logic [NUM_CORES-1:0] older_idle;
  logic [NUM_CORES-1:0] older_victim;
  logic                 load_valid;
  core_t                load_core;

  always_comb begin
    for (int k = 0; k < NUM_CORES; k++) begin
      preempt_of[k]   = do_preempt && (victim_core == core_t'(k));
      message_to[k]   = (do_dispatch && (idle_core == core_t'(k))) || preempt_of[k];
      older_idle[k]   = rank[k] > rank[idle_core];
      older_victim[k] = rank[k] > rank[victim_core];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy         <= '0;
      record_valid <= '0;
      load_valid   <= 1'b0;
      for (int k = 0; k < NUM_CORES; k++) begin
        stable[k] <= '0;
        rank[k]   <= 4'(k);
      end
    end else begin
      load_valid <= message;
      for (int k = 0; k < NUM_CORES; k++) begin
        if (run_hit && (cpl_core == core_t'(k))) begin
          busy[k] <= 1'b0;
        end
        if (message_to[k]) begin
          busy[k] <= 1'b1;
        end
        if (record_hit && (cpl_core == core_t'(k))) begin
          record_valid[k] <= 1'b0;
        end
        if (preempt_of[k]) begin
          record_valid[k] <= 1'b1;
        end
        if (message_to[k]) begin
          stable[k] <= '0;
        end else if (stable[k] != STABLE_FULL) begin
          stable[k] <= stable[k] + 1'b1;
        end
        if (message_to[k]) begin
          rank[k] <= 4'hF;
        end else if ((do_dispatch && older_idle[k]) || (do_preempt && older_victim[k])) begin
          rank[k] <= rank[k] - 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    load_core <= message_core;
    for (int k = 0; k < NUM_CORES; k++) begin
      if (message_to[k]) begin
        call_id[k] <= next_call_id;
      end
    end
  end

  // Remaining cost and its bin three cycles ahead
  for (genvar k = 0; k < NUM_CORES; k++) begin : g_core
    cost_t ahead;
    bin_t  ahead_bin;

    assign ahead = (remaining[k] > cost_t'(3)) ? remaining[k] - cost_t'(3) : '0;

    rqs_cost_bin #(
      .NUM_BINS (NUM_BINS)
    ) u_bin (
      .cost (ahead),
      .base (bin_base),
      .bin  (ahead_bin)
    );

    always_ff @(posedge clk) begin
      tree_bin[k] <= ahead_bin;
      if (load_valid && (load_core == core_t'(k))) begin
        remaining[k] <= head_entry[ENTRY_COST_LSB +: COST_W];
      end else if (remaining[k] != '0) begin
        remaining[k] <= remaining[k] - 1'b1;
      end
    end

    // Running call payload
    logic run_clk;

    rqs_clock_gate u_run_gate (
      .clk       (clk),
      .enable    (load_valid && (load_core == core_t'(k))),
      .scan_en   (scan_en),
      .gated_clk (run_clk)
    );

    logic [TAG_W-1:0] tag_q;
    method_t          method_q;
    class_t           class_q;
    logic             preempted_q;

    always_ff @(posedge run_clk) begin
      tag_q       <= head_entry[ENTRY_TAG_LSB +: TAG_W];
      method_q    <= head_entry[ENTRY_METHOD_LSB +: METHOD_W];
      class_q     <= head_entry[ENTRY_CLASS_LSB +: 2];
      preempted_q <= head_entry[ENTRY_PREEMPTED_BIT];
    end

    assign run_method[k]    = method_q;
    assign run_class[k]     = class_q;
    assign run_preempted[k] = preempted_q;

    // Preempt record payload
    logic record_clk;

    rqs_clock_gate u_record_gate (
      .clk       (clk),
      .enable    (preempt_of[k]),
      .scan_en   (scan_en),
      .gated_clk (record_clk)
    );

    logic [TAG_W-1:0] record_tag_q;
    method_t          record_method_q;
    class_t           record_class_q;
    cost_t            record_cost_q;
    call_id_t         record_call_id_q;
    bin_t             record_bin_q;

    always_ff @(posedge record_clk) begin
      record_tag_q     <= tag_q;
      record_method_q  <= method_q;
      record_class_q   <= class_q;
      record_cost_q    <= remaining[k];
      record_call_id_q <= call_id[k];
      record_bin_q     <= victim_bin;
    end

    assign record_tag[k]     = record_tag_q;
    assign record_method[k]  = record_method_q;
    assign record_class[k]   = record_class_q;
    assign record_cost[k]    = record_cost_q;
    assign record_call_id[k] = record_call_id_q;
    assign record_bin[k]     = record_bin_q;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Held-reset flag
`ifndef SYNTHESIS
  logic reset_seen;

  rqs_reset_seen u_reset_seen (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset_seen (reset_seen)
  );

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(run_hit && record_hit));
      assert (!(do_dispatch && do_preempt));
    end
  end
`endif

endmodule
