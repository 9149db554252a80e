// Reset reach check, bad input
module reset_reach_bad (
  input  logic clk,
  input  logic arst_n,
  input  logic d,
  output logic q
);

  logic held;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n)
      held <= 1'b0;
    else
      held <= d;
  end

  always_ff @(posedge clk) begin
    q <= held;
  end

endmodule
