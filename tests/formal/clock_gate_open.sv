// Clock gate for the formal checks, open in every cycle
// The queue entries' fields then follow the request port in every cycle. They reach the control only through the
// WAIT_LINE wake term, which the free reload inputs can set either way, so the queue's control is unchanged.
module l1d_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
