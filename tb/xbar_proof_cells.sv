// The two kit cells of the RTL for the proofs. The formal front end reads one asynchronous load per
// flop, so the set and the reset of the synchronizer flop are one load of the level that the bench's
// model gives them, with the set first.

module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  logic load;

  assign load = !SETN || !RESETN;

  always_ff @(posedge CLK or posedge load) begin
    if (load) begin
      QN <= SETN;
    end else begin
      QN <= !D;
    end
  end

endmodule

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
