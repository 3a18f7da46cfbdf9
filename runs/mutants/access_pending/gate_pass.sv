// Clock gate as a pass-through: single-clock formal steps every flop each cycle
module ftu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  assign gated_clk = clk;
endmodule
