// ============================================================================
// rqs_dispatch.sv  Dispatch message build and output FIFO
// ============================================================================

module rqs_dispatch
  import rqs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Decision at D0
  input  logic        do_dispatch,
  input  logic        do_preempt,
  input  core_t       message_core,
  input  call_id_t    message_call_id,
  output logic        dispatch_room,

  // Head entry at D1
  input  logic [TAG_W-1:0] head_tag,
  input  method_t          head_method,

  // Port
  input  logic        dsp_ready,
  output logic        dsp_valid,
  output logic [63:0] dsp_msg
);

  localparam int DEPTH = 4;

  // ==========================================================================
  // D1: message
  // ==========================================================================

  logic        d1_valid;
  logic        d1_preempt;
  core_t       d1_core;
  call_id_t    d1_call_id;
  logic [63:0] message;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= do_dispatch || do_preempt;
    end
  end

  always_ff @(posedge clk) begin
    d1_preempt <= do_preempt;
    d1_core    <= message_core;
    d1_call_id <= message_call_id;
  end

  assign message = {head_tag, head_method, d1_call_id, d1_core, 7'b0, d1_preempt};

  // ==========================================================================
  // Output FIFO and port register
  // ==========================================================================

  logic [63:0] storage [DEPTH];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  count;
  logic        ready_copy;
  logic        send_stored;
  logic        send_direct;
  logic        push;

  assign send_stored   = ready_copy && (count != '0);
  assign send_direct   = ready_copy && (count == '0) && d1_valid;
  assign push          = d1_valid && !send_direct;
  assign dispatch_room = (count + 3'(d1_valid)) < 3'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_copy <= 1'b0;
      dsp_valid  <= 1'b0;
      head       <= '0;
      tail       <= '0;
      count      <= '0;
    end else begin
      ready_copy <= dsp_ready;
      dsp_valid  <= send_stored || send_direct;
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (send_stored) begin
        head <= head + 1'b1;
      end
      count <= count + 3'(push) - 3'(send_stored);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      storage[tail] <= message;
    end
    if (send_stored) begin
      dsp_msg <= storage[head];
    end else if (send_direct) begin
      dsp_msg <= message;
    end
  end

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
      assert (!(push && !send_stored && (count == 3'(DEPTH))));
    end
  end
`endif

endmodule
