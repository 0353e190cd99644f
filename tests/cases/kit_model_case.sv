`timescale 1ns / 1ps

module kit_model_case;

  localparam int EDGES = 6;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #0.5 clk = ~clk;

  // KIT SYNCHRONIZER
  // Wired as in the reset synchronizer of the agent
  wire first_n;
  wire synchronized;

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

  // WHAT THE MODEL'S CODE SAYS
  // QN takes the inverse of D from before the rising edge, SETN low drives QN
  // to 0 and RESETN low drives it to 1.
  logic first_n_model;
  logic synchronized_model;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      first_n_model <= 1'b0;
    else
      first_n_model <= 1'b1;
  end

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      synchronized_model <= 1'b1;
    else
      synchronized_model <= !first_n_model;
  end

  // EDGES AFTER THE RELEASE
  string simulator;
  int    kit_release = -1;
  int    model_release = -1;

  initial begin
`ifdef VERILATOR
    simulator = "verilator";
`else
    simulator = "icarus";
`endif
    repeat (3) @(posedge clk);
    #0.3;
    reset_n = 1'b1;
    $display("edge   kit first_n  synchronized   model first_n  synchronized");
    for (int edge_number = 1; edge_number <= EDGES; edge_number++) begin
      @(posedge clk);
      #0.1;
      $display("%0d      %b            %b              %b              %b", edge_number, first_n, synchronized,
               first_n_model, synchronized_model);
      if (synchronized === 1'b0 && kit_release < 0)
        kit_release = edge_number;
      if (synchronized_model === 1'b0 && model_release < 0)
        model_release = edge_number;
    end
    if (kit_release == model_release)
      $display("KIT CASE %s PASS: the kit synchronizer releases on edge %0d after reset_n rises, as the model's code says",
               simulator, kit_release);
    else
      $display("KIT CASE %s FAIL: the kit synchronizer releases on edge %0d after reset_n rises, the model's code on edge %0d",
               simulator, kit_release, model_release);
    $finish;
  end

endmodule
