// ============================================================================
// rqs_reset_seen.sv  Held-reset flag that enables assertions
// ============================================================================

// The flag rises after rst_n has been low for eight cycles in a row. From a
// random start each reset register ahead of a block can give a false reset
// pulse (six registers at the top level, so at most six cycles), and a core
// reset lasts at least 16 cycles. Simulation only.

module rqs_reset_seen (
  input  logic clk,
  input  logic rst_n,
  output logic reset_seen
);

  bit [3:0] reset_cycles = '0;
  bit       seen         = 1'b0;

  // Low cycles in a row
  always @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles < 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
  end

  // Eighth low cycle
  always @(posedge clk) begin
    if (!rst_n && (reset_cycles == 4'd7)) begin
      seen <= 1'b1;
    end
  end

  assign reset_seen = seen;

endmodule
