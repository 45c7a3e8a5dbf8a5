// ============================================================================
// rqs_rx_fifo.sv  Receive FIFO of a registered valid/ready boundary
// ============================================================================

// A word launched by the sender arrives two cycles after the ready flop that
// allowed it, so ready is held low unless three more words fit: the words of
// the two cycles already in flight and the one the new ready permits.

module rqs_rx_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  localparam int PTR_W   = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]   storage [DEPTH];
  logic [DEPTH-1:0]   head;
  logic [PTR_W-1:0]   tail;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;
  logic               push;
  logic               pop;

  // Tail step
  function automatic logic [PTR_W-1:0] step(input logic [PTR_W-1:0] ptr);
    if (ptr == PTR_W'(DEPTH - 1)) begin
      return '0;
    end
    return ptr + 1'b1;
  endfunction

  assign push = in_valid;
  assign pop  = out_pop && (count != '0);

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end
    if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= DEPTH'(1);
      tail  <= '0;
      count <= '0;
      ready <= 1'b0;
    end else begin
      if (push) begin
        tail <= step(tail);
      end
      if (pop) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      count <= count_next;
      ready <= (COUNT_W'(DEPTH) - count_next) >= COUNT_W'(3);
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      storage[tail] <= in_data;
    end
  end

  // Head read, AND-OR on the one-hot pointer
  always_comb begin
    out_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      out_data = out_data | (storage[i] & {WIDTH{head[i]}});
    end
  end

  assign out_valid = (count != '0);

  // Overflow means the sender broke the ready rule. The check waits for a held
  // reset, because the sender's state means nothing until then. Simulation
  // only.
`ifndef SYNTHESIS
  logic reset_seen;

  rqs_reset_seen u_reset_seen (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset_seen (reset_seen)
  );

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push && !pop && (count == COUNT_W'(DEPTH))));
    end
  end
`endif

endmodule
