// Phase and frequency offset fitter
module phase_fitter_m103
  import focsani_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  corr_start,
  input  logic                  corr_bank,
  input  logic                  corr_set,
  input  logic [1:0][1:0]       cfg_comb,
  input  logic                  angle_valid,
  input  logic [15:0]           angle,
  input  logic [2:0]            angle_index,
  output logic                  weight_set,
  output logic [5:0]            weight_index,
  input  logic [15:0]           weight_value,
  output logic                  fit_done,
  output logic [1:0][7:0][15:0] phases,
  output logic [1:0][15:0]      cfo
);

  localparam logic [5:0] CFO_WEIGHTS = 6'd56;

  logic               gated_clk;
  logic               bank;
  logic [3:0]         symbols;
  logic               waiting;
  logic [2:0]         angle_count;
  logic [7:1][15:0]   angles;
  logic               fit_start;

  logic               issue_valid;
  logic [2:0]         issue_angle;
  logic [3:0]         issue_output;
  logic [5:0]         weight_base;
  logic               issue_first;
  logic               issue_last;
  logic               issue_cfo;

  logic               operand_valid;
  logic               operand_first;
  logic               operand_last;
  logic               operand_cfo;
  logic [2:0]         operand_symbol;
  logic signed [15:0] weight_operand;
  logic signed [15:0] angle_operand;

  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic               product_cfo;
  logic [2:0]         product_symbol;
  logic signed [31:0] product;

  logic               sum_done;
  logic               sum_cfo;
  logic [2:0]         sum_symbol;
  logic signed [39:0] sum;

  logic signed [27:0] quotient;
  logic               round_up;
  logic signed [28:0] rounded;
  logic signed [15:0] saturated;

  // Gate the clock while idle
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (corr_start | angle_valid | issue_valid | operand_valid | product_valid | sum_done | fit_done),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Take the antenna
  always_ff @(posedge gated_clk) begin
    if (corr_start) begin
      bank <= corr_bank;
      symbols <= comb_symbols(cfg_comb[corr_set]);
    end
  end

  // Collect the angles
  always_ff @(posedge gated_clk) begin
    if (angle_valid) begin
      angles[angle_index] <= angle;
    end
  end

  assign fit_start = waiting & angle_valid & (angle_count + 3'd1 == 3'(symbols - 4'd1));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      angle_count <= 3'd0;
    end else if (corr_start) begin
      waiting <= 1'b1;
      angle_count <= 3'd0;
    end else if (angle_valid) begin
      waiting <= waiting & ~fit_start;
      angle_count <= angle_count + 3'd1;
    end
  end

  // Issue one weight and angle a cycle
  assign issue_first = issue_angle == 3'd1;
  assign issue_last = 4'(issue_angle) == symbols - 4'd1;
  assign issue_cfo = issue_output == symbols;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (fit_start) begin
      issue_valid <= 1'b1;
    end else if (issue_valid & issue_last & issue_cfo) begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fit_start) begin
      issue_angle <= 3'd1;
      issue_output <= 4'd0;
      weight_base <= 6'd0;
    end else if (issue_valid & ~issue_last) begin
      issue_angle <= issue_angle + 3'd1;
    end else if (issue_valid & ~issue_cfo) begin
      issue_angle <= 3'd1;
      issue_output <= issue_output + 4'd1;
      weight_base <= weight_base + 6'd7;
    end
  end

  // Address the weight port from reset on, so the register file never sees an unknown index
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_set <= 1'b0;
      weight_index <= 6'd0;
    end else if (corr_start) begin
      weight_set <= corr_set;
    end else if (fit_start) begin
      weight_index <= 6'd0;
    end else if (issue_valid & ~issue_last) begin
      weight_index <= weight_index + 6'd1;
    end else if (issue_valid & ~issue_cfo) begin
      if (issue_output + 4'd1 == symbols) begin
        weight_index <= CFO_WEIGHTS;
      end else begin
        weight_index <= weight_base + 6'd7;
      end
    end
  end

  // Register the operands
  always_ff @(posedge gated_clk) begin
    if (issue_valid) begin
      weight_operand <= weight_value;
      angle_operand <= angles[issue_angle];
      operand_first <= issue_first;
      operand_last <= issue_last;
      operand_cfo <= issue_cfo;
      operand_symbol <= issue_output[2:0];
    end
  end

  // Multiply
  always_ff @(posedge gated_clk) begin
    if (operand_valid) begin
      product <= weight_operand * angle_operand;
      product_first <= operand_first;
      product_last <= operand_last;
      product_cfo <= operand_cfo;
      product_symbol <= operand_symbol;
    end
  end

  // Accumulate
  always_ff @(posedge gated_clk) begin
    if (product_valid) begin
      if (product_first) begin
        sum <= 40'(product);
      end else begin
        sum <= sum + 40'(product);
      end
      sum_cfo <= product_cfo;
      sum_symbol <= product_symbol;
    end
  end

  // Round by 12 bits, ties away from zero
  assign quotient = sum[39:12];
  assign round_up = sum[11] & (~sum[39] | (sum[10:0] != 11'd0));
  assign rounded = 29'(quotient) + 29'(round_up);

  always_comb begin
    if (rounded > 29'sd32767) begin
      saturated = 16'sh7fff;
    end else if (rounded < -29'sd32768) begin
      saturated = 16'sh8000;
    end else begin
      saturated = rounded[15:0];
    end
  end

  // Store the phase or the offset
  always_ff @(posedge gated_clk) begin
    if (sum_done) begin
      if (sum_cfo) begin
        cfo[bank] <= saturated;
        cfo[1][0] <= saturated[0];
      end else begin
        phases[bank][sum_symbol] <= rounded[15:0];
      end
    end
  end

  // Track the pipeline
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_done <= 1'b0;
      fit_done <= 1'b0;
    end else begin
      operand_valid <= issue_valid;
      product_valid <= operand_valid;
      sum_done <= product_valid & product_last;
      fit_done <= sum_done & sum_cfo;
    end
  end

endmodule
