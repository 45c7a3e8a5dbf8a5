// ============================================================================
// rqs_steal.sv  Partner steal requests, answers and parking register
// ============================================================================

module rqs_steal
  import rqs_pkg::*;
#(
  parameter int NUM_BINS = NUM_BINS_DEFAULT
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        walking,
  input  logic [4:0]                  bin_base,

  // Partner link
  input  logic                        stl_in_req,
  input  logic                        stl_in_valid,
  input  logic [63:0]                 stl_in_entry,
  input  logic                        stl_in_refuse,
  output logic                        stl_out_req,
  output logic                        stl_out_valid,
  output logic [63:0]                 stl_out_entry,
  output logic                        stl_out_refuse,

  // Request condition
  input  logic                        idle_any,
  input  logic                        rings_empty,
  input  logic                        pipeline_busy,

  // Answer at D0 and D1
  output logic                        steal_pending,
  input  logic                        do_give,
  input  logic                        do_refuse,
  input  logic [63:0]                 head_entry,

  // Parking register
  output logic                        park_waiting,
  output logic                        park_claimed,
  output class_t                      park_class,
  output logic [$clog2(NUM_BINS)-1:0] park_bin,
  output logic [63:0]                 park_entry,
  input  logic                        park_claim,
  input  logic                        park_write
);

  localparam int BIN_W = $clog2(NUM_BINS);

  // A refused requester waits this long before asking again
  localparam logic [3:0] BACKOFF_CYCLES = 4'd15;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic        in_req;
  logic        in_valid;
  logic        in_refuse;
  logic [63:0] in_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_req    <= 1'b0;
      in_valid  <= 1'b0;
      in_refuse <= 1'b0;
    end else begin
      in_req    <= stl_in_req;
      in_valid  <= stl_in_valid;
      in_refuse <= stl_in_refuse;
    end
  end

  always_ff @(posedge clk) begin
    in_entry <= stl_in_entry;
  end

  // ==========================================================================
  // Requester
  // ==========================================================================

  logic       outstanding;
  logic [3:0] backoff;
  logic       send;

  assign send = !walking && idle_any && rings_empty && !pipeline_busy &&
                !park_waiting && !park_claimed && !outstanding && (backoff == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
      backoff     <= '0;
      stl_out_req <= 1'b0;
    end else begin
      stl_out_req <= send;
      if (send) begin
        outstanding <= 1'b1;
      end
      if (in_valid || in_refuse) begin
        outstanding <= 1'b0;
      end
      if (in_refuse) begin
        backoff <= BACKOFF_CYCLES;
      end else if (backoff != '0) begin
        backoff <= backoff - 1'b1;
      end
    end
  end

  // ==========================================================================
  // Responder
  // ==========================================================================

  logic request_seen;
  logic give_d1;

  assign steal_pending = request_seen && !walking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen   <= 1'b0;
      give_d1        <= 1'b0;
      stl_out_valid  <= 1'b0;
      stl_out_refuse <= 1'b0;
    end else begin
      if (in_req) begin
        request_seen <= 1'b1;
      end
      if (do_give || do_refuse) begin
        request_seen <= 1'b0;
      end
      give_d1        <= do_give;
      stl_out_valid  <= give_d1;
      stl_out_refuse <= do_refuse;
    end
  end

  always_ff @(posedge clk) begin
    if (give_d1) begin
      stl_out_entry <= head_entry;
    end
  end

  // ==========================================================================
  // Parking register
  // ==========================================================================

  logic [BIN_W-1:0] in_bin;

  rqs_cost_bin #(
    .NUM_BINS (NUM_BINS)
  ) u_bin (
    .cost (in_entry[ENTRY_COST_LSB +: COST_W]),
    .base (bin_base),
    .bin  (in_bin)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_waiting <= 1'b0;
      park_claimed <= 1'b0;
    end else begin
      if (in_valid) begin
        park_waiting <= 1'b1;
      end
      if (park_claim) begin
        park_waiting <= 1'b0;
        park_claimed <= 1'b1;
      end
      if (park_write) begin
        park_claimed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      park_entry <= in_entry;
      park_bin   <= in_bin;
    end
  end

  assign park_class = park_entry[ENTRY_CLASS_LSB +: 2];

  // Checks
`ifndef SYNTHESIS
  logic reset_seen;

  rqs_reset_seen u_reset_seen (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset_seen (reset_seen)
  );

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(in_valid && (park_waiting || park_claimed || !outstanding)));
      assert (!(do_give && do_refuse));
    end
  end
`endif

endmodule
