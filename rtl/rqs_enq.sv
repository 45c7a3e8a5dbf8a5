// ============================================================================
// rqs_enq.sv  Enqueue pipeline, method table port and refinement
// ============================================================================

module rqs_enq
  import rqs_pkg::*;
#(
  parameter int NUM_BINS = NUM_BINS_DEFAULT
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [4:0]                  bin_base,
  output logic                        walking,

  // Head of the receive FIFO (E0)
  input  logic                        fifo_valid,
  input  logic [TAG_W-1:0]            fifo_tag,
  input  method_t                     fifo_method,
  output logic                        fifo_pop,

  // Room check at E2
  output logic                        e2_valid,
  output class_t                      e2_class,
  output logic [$clog2(NUM_BINS)-1:0] e2_bin,
  input  logic                        e2_pass,

  // Write at E3
  output logic                        e3_valid,
  output class_t                      e3_class,
  output logic [$clog2(NUM_BINS)-1:0] e3_bin,
  output logic [63:0]                 e3_entry,
  input  logic                        e3_write,

  output logic                        pipeline_busy,

  // Refinement samples
  input  logic                        sample_valid,
  input  method_t                     sample_method,
  input  cost_t                       sample_measured,
  output logic                        sample_dropped,

  // Ring access to the method table
  input  logic                        table_request,
  input  logic                        table_write,
  input  method_t                     table_address,
  input  logic [31:0]                 table_wdata,
  output logic                        table_done,
  output logic                        table_busy,
  output logic [31:0]                 table_rdata
);

  localparam int BIN_W = $clog2(NUM_BINS);

  typedef logic [BIN_W-1:0] bin_t;

  // ==========================================================================
  // Reset walk
  // ==========================================================================

  method_t walk_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking      <= 1'b1;
      walk_address <= '0;
    end else if (walking) begin
      walk_address <= walk_address + 1'b1;
      if (walk_address == method_t'(255)) begin
        walking <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Port arbitration
  // ==========================================================================

  typedef enum logic [1:0] {
    REFINE_IDLE  = 2'd0,
    REFINE_DATA  = 2'd1,
    REFINE_WRITE = 2'd2
  } refine_state_t;

  refine_state_t refine_state;
  logic          refine_queue_valid;
  logic          table_inflight;
  logic [4:0]    ring_wait;
  logic          e1_valid;
  logic          e1_advance;
  logic          e1_accept;

  logic ring_pending;
  logic ring_urgent;
  logic enq_want;
  logic refine_want;
  logic grant_enq;
  logic grant_refine;
  logic grant_ring;
  logic grant_busy;

  assign ring_pending = table_request && !table_inflight;
  assign ring_urgent  = ring_pending && ring_wait[4];
  assign enq_want     = fifo_valid && e1_accept;
  assign refine_want  = (refine_state == REFINE_WRITE) ||
                        ((refine_state == REFINE_IDLE) && refine_queue_valid);

  always_comb begin
    grant_enq    = 1'b0;
    grant_refine = 1'b0;
    grant_ring   = 1'b0;
    grant_busy   = 1'b0;
    if (walking) begin
      grant_busy = ring_pending;
    end else if (ring_urgent) begin
      grant_ring = 1'b1;
    end else if (enq_want) begin
      grant_enq = 1'b1;
    end else if (refine_want) begin
      grant_refine = 1'b1;
    end else if (ring_pending) begin
      grant_ring = 1'b1;
    end
  end

  assign fifo_pop = grant_enq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_wait <= '0;
    end else if (!ring_pending || grant_ring || grant_busy) begin
      ring_wait <= '0;
    end else if (!ring_wait[4]) begin
      ring_wait <= ring_wait + 1'b1;
    end
  end

  // ==========================================================================
  // Method table
  // ==========================================================================

  method_t     refine_method;
  cost_t       refine_measured;
  logic [31:0] refine_word;
  method_t     refine_queue_method;
  cost_t       refine_queue_measured;

  logic        table_enable;
  logic        table_write_enable;
  method_t     table_index;
  logic [31:0] table_write_data;
  logic [31:0] table_read_data;

  always_comb begin
    table_enable       = walking || grant_enq || grant_refine || grant_ring;
    table_write_enable = 1'b0;
    table_index        = fifo_method;
    table_write_data   = METHOD_DEFAULT;
    if (walking) begin
      table_write_enable = 1'b1;
      table_index        = walk_address;
    end
    if (grant_refine) begin
      table_write_enable = (refine_state == REFINE_WRITE);
      table_index        = (refine_state == REFINE_WRITE) ? refine_method : refine_queue_method;
      table_write_data   = refine_word;
    end
    if (grant_ring) begin
      table_write_enable = table_write;
      table_index        = table_address;
      table_write_data   = table_wdata;
    end
  end

  rqs_sram_256x32 u_method_table (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write_enable),
    .address    (table_index),
    .write_data (table_write_data),
    .read_data  (table_read_data)
  );

  // ==========================================================================
  // Ring access answer
  // ==========================================================================

  logic read_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_inflight <= 1'b0;
      read_pending   <= 1'b0;
      table_done     <= 1'b0;
      table_busy     <= 1'b0;
    end else begin
      read_pending <= grant_ring && !table_write;
      table_done   <= (grant_ring && table_write) || read_pending;
      table_busy   <= grant_busy;
      if (grant_ring || grant_busy) begin
        table_inflight <= 1'b1;
      end
      if (table_done || table_busy) begin
        table_inflight <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      table_rdata <= table_read_data;
    end
  end

  // ==========================================================================
  // Refinement queue
  // ==========================================================================

  localparam int QUEUE_DEPTH = 4;

  method_t    queue_method [QUEUE_DEPTH];
  cost_t      queue_measured [QUEUE_DEPTH];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic       queue_push;
  logic       queue_pop;

  assign refine_queue_valid    = (queue_count != '0);
  assign refine_queue_method   = queue_method[queue_head];
  assign refine_queue_measured = queue_measured[queue_head];
  assign queue_push            = sample_valid && (queue_count != 3'(QUEUE_DEPTH));
  assign queue_pop             = grant_refine && (refine_state == REFINE_IDLE);
  assign sample_dropped        = sample_valid && (queue_count == 3'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_method[queue_tail]   <= sample_method;
      queue_measured[queue_tail] <= sample_measured;
    end
  end

  // ==========================================================================
  // Refinement engine
  // ==========================================================================

  // new = old + (measured - old) / 8, arithmetic shift of the signed difference
  logic signed [COST_W+1:0] refine_old;
  logic signed [COST_W+1:0] refine_step;
  logic signed [COST_W+1:0] refine_sum;
  cost_t                    refine_cost;
  logic                     refine_cancel;

  assign refine_old  = $signed({2'b00, table_read_data[MWORD_COST_LSB +: COST_W]});
  assign refine_step = ($signed({2'b00, refine_measured}) - refine_old) >>> 3;
  assign refine_sum  = refine_old + refine_step;

  always_comb begin
    refine_cost = refine_sum[COST_W-1:0];
    if (refine_sum < 0) begin
      refine_cost = '0;
    end
    if (refine_sum > $signed({2'b00, {COST_W{1'b1}}})) begin
      refine_cost = '1;
    end
  end

  // A ring write to the method between the read and the write wins
  assign refine_cancel = grant_ring && table_write && (table_address == refine_method);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refine_state <= REFINE_IDLE;
    end else begin
      case (refine_state)
        REFINE_IDLE: begin
          if (queue_pop) begin
            refine_state <= REFINE_DATA;
          end
        end
        REFINE_DATA: begin
          if (refine_cancel) begin
            refine_state <= REFINE_IDLE;
          end else begin
            refine_state <= REFINE_WRITE;
          end
        end
        REFINE_WRITE: begin
          if (refine_cancel || grant_refine) begin
            refine_state <= REFINE_IDLE;
          end
        end
        default: begin
          refine_state <= REFINE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      refine_method   <= refine_queue_method;
      refine_measured <= refine_queue_measured;
    end
    if (refine_state == REFINE_DATA) begin
      refine_word <= {table_read_data[31:COST_W], refine_cost};
    end
  end

  // ==========================================================================
  // E1: method word
  // ==========================================================================

  logic [TAG_W-1:0] e1_tag;
  method_t          e1_method;
  logic             e1_held;
  logic [21:0]      e1_hold_word;
  logic [21:0]      e1_word;
  logic [1:0]       e2_count;

  assign e1_advance = e1_valid && (e2_count != 2'd2);
  assign e1_accept  = !e1_valid || e1_advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e1_held  <= 1'b0;
    end else begin
      if (e1_advance) begin
        e1_valid <= 1'b0;
        e1_held  <= 1'b0;
      end else if (e1_valid) begin
        e1_held <= 1'b1;
      end
      if (grant_enq) begin
        e1_valid <= 1'b1;
      end
    end
  end

  // The SRAM output is only good in the cycle after the read, so a stalled
  // request keeps its word here before another read replaces it.
  always_ff @(posedge clk) begin
    if (grant_enq) begin
      e1_tag    <= fifo_tag;
      e1_method <= fifo_method;
    end
    if (e1_valid && !e1_advance && !e1_held) begin
      e1_hold_word <= table_read_data[21:0];
    end
  end

  assign e1_word = e1_held ? e1_hold_word : table_read_data[21:0];

  bin_t e1_bin;

  rqs_cost_bin #(
    .NUM_BINS (NUM_BINS)
  ) u_bin (
    .cost (e1_word[MWORD_COST_LSB +: COST_W]),
    .base (bin_base),
    .bin  (e1_bin)
  );

  // ==========================================================================
  // E2: two-entry buffer, so E1 stalls on registered fullness only
  // ==========================================================================

  logic [63:0] e2_entry [2];
  bin_t        e2_slot_bin [2];
  logic [63:0] e1_entry;

  assign e1_entry = {e1_tag, e1_method, e1_word[MWORD_COST_LSB +: COST_W],
                     e1_word[MWORD_CLASS_LSB +: 2], 1'b0, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_count <= '0;
    end else begin
      e2_count <= e2_count + 2'(e1_advance) - 2'(e2_pass);
    end
  end

  always_ff @(posedge clk) begin
    if (e2_pass) begin
      e2_entry[0]    <= e2_entry[1];
      e2_slot_bin[0] <= e2_slot_bin[1];
    end
    if (e1_advance) begin
      if ((e2_count == 2'd0) || ((e2_count == 2'd1) && e2_pass)) begin
        e2_entry[0]    <= e1_entry;
        e2_slot_bin[0] <= e1_bin;
      end else begin
        e2_entry[1]    <= e1_entry;
        e2_slot_bin[1] <= e1_bin;
      end
    end
  end

  assign e2_valid = (e2_count != '0);
  assign e2_class = e2_entry[0][ENTRY_CLASS_LSB +: 2];
  assign e2_bin   = e2_slot_bin[0];

  // ==========================================================================
  // E3: write register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e3_valid <= 1'b0;
    end else begin
      e3_valid <= e2_pass || (e3_valid && !e3_write);
    end
  end

  always_ff @(posedge clk) begin
    if (e2_pass) begin
      e3_entry <= e2_entry[0];
      e3_bin   <= e2_slot_bin[0];
    end
  end

  assign e3_class      = e3_entry[ENTRY_CLASS_LSB +: 2];
  assign pipeline_busy = fifo_valid || e1_valid || e2_valid || e3_valid;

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
      assert (!(e2_pass && !e2_valid));
      assert (!(e3_write && !e3_valid));
      assert (!(grant_enq && walking));
    end
  end
`endif

endmodule
