// Reset synchronizer with asynchronous assertion and release two clocks later.
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic rst
);

  logic first_n;
  logic synchronized;

  // First stage is preset so that its inverted output starts low and turns
  // high one clock after release. The second stage resets, and its inverted
  // output is the active-high reset, so no inverter sits in the chain.
  DFFASRHQNx1_ASAP7_75t_L first_stage (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (reset_n),
    .QN     (first_n)
  );

  DFFASRHQNx1_ASAP7_75t_L second_stage (
    .CLK    (clk),
    .D      (first_n),
    .RESETN (reset_n),
    .SETN   (1'b1),
    .QN     (synchronized)
  );

  // Scan drives the reset straight from the pin
  assign rst = test_mode ? ~reset_n : synchronized;

endmodule
