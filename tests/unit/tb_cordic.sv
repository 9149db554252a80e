// CORDIC unit test
`timescale 1ns/1ps
module tb_cordic;
  import focsani_pkg::*;

  localparam int MAX_COUNT = 32768;

  logic               clk = 1'b0;
  logic               rst_n;
  logic [31:0]        count_word [1];
  logic [127:0]       vectors [MAX_COUNT];
  logic               pair_valid;
  logic               pair_ready;
  logic signed [39:0] pair_re;
  logic signed [39:0] pair_im;
  logic [2:0]         pair_index;
  logic               angle_valid;
  logic [15:0]        angle;
  logic [2:0]         angle_index;
  logic               accepted = 1'b0;
  int                 count;
  int                 sent = 0;
  int                 checked = 0;
  int                 errors = 0;
  int                 cycle = 0;
  int                 take_cycle = 0;
  int                 middle_take = 0;
  int                 last_take = 0;
  int                 latency = 0;

  always #0.452 clk = ~clk;

  cordic dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .pair_valid  (pair_valid),
    .pair_re     (pair_re),
    .pair_im     (pair_im),
    .pair_index  (pair_index),
    .pair_ready  (pair_ready),
    .angle_valid (angle_valid),
    .angle       (angle),
    .angle_index (angle_index)
  );

  // Time the takes and check each angle in order
  always @(posedge clk) begin
    cycle++;
    accepted = pair_valid && pair_ready;
    if (accepted) begin
      take_cycle = cycle;
      last_take = cycle;
      if (sent == count / 2) begin
        middle_take = cycle;
      end
    end
    if (angle_valid) begin
      latency = cycle - take_cycle;
      if (angle !== vectors[checked][15:0] || angle_index !== vectors[checked][18:16]) begin
        errors++;
        if (errors < 10) begin
          $display("mismatch %0d: got %h %0d want %h %0d (re %h im %h)", checked, angle, angle_index,
                   vectors[checked][15:0], vectors[checked][18:16], vectors[checked][127:88],
                   vectors[checked][87:48]);
        end
      end
      checked++;
    end
  end

  // Offer pairs with random gaps, then back to back
  initial begin
    rst_n = 1'b1;
    #0.1;
    rst_n = 1'b0;
    $readmemh("cordic_count.hex", count_word);
    count = count_word[0];
    $readmemh("cordic.hex", vectors, 0, count - 1);
    pair_valid = 1'b0;
    pair_re = '0;
    pair_im = '0;
    pair_index = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    while (sent < count) begin
      @(negedge clk);
      if (accepted) begin
        sent++;
        pair_valid = 1'b0;
        if (sent % 500 == 0) begin
          $display("sent %0d of %0d pairs", sent, count);
        end
      end
      if (!pair_valid && sent < count && (sent >= count / 2 || ($urandom % 16) == 0)) begin
        pair_valid = 1'b1;
        pair_re = vectors[sent][127:88];
        pair_im = vectors[sent][87:48];
        pair_index = vectors[sent][18:16];
      end
    end
    repeat (30) @(negedge clk);
    if (checked != count) begin
      errors++;
    end
    $display("cordic: %0d checked, %0d errors, %0d cycles from take to angle_valid", checked, errors, latency);
    $display("cordic: %0.2f cycles an angle back to back",
             real'(last_take - middle_take) / real'(count - 1 - count / 2));
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL");
    end
    $finish;
  end

endmodule
