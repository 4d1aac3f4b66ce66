module wdet_reciprocal (
  input  logic [12:9] stage_clk,
  input  logic [15:0] stage8_qm,
  output logic [16:0] stage12_r
);

  // one radix-4 step of the restoring recurrence: the largest multiple of qm that fits
  function automatic logic [17:0] radix4_step(
    input logic [15:0] remainder,
    input logic [15:0] qm,
    input logic [17:0] qm3
  );
    logic signed [18:0] shifted;
    logic signed [18:0] minus1;
    logic signed [18:0] minus2;
    logic signed [18:0] minus3;
    logic [1:0] digit;
    logic [15:0] next;

    shifted = $signed({1'b0, remainder, 2'b00});
    minus1 = shifted - $signed({3'b000, qm});
    minus2 = shifted - $signed({2'b00, qm, 1'b0});
    minus3 = shifted - $signed({1'b0, qm3});
    if (!minus3[18]) begin
      digit = 2'd3;
      next = minus3[15:0];
    end else if (!minus2[18]) begin
      digit = 2'd2;
      next = minus2[15:0];
    end else if (!minus1[18]) begin
      digit = 2'd1;
      next = minus1[15:0];
    end else begin
      digit = 2'd0;
      next = shifted[15:0];
    end
    return {digit, next};
  endfunction

  logic [17:0] qm3;
  logic        top_bit;
  logic        first_three;
  logic [17:0] first_remainder;
  logic [17:0] step2;
  logic [15:0] stage9_qm;
  logic [15:0] stage10_qm;
  logic [15:0] stage11_qm;
  logic [17:0] stage9_qm3;
  logic [17:0] stage10_qm3;
  logic [17:0] stage11_qm3;
  logic [15:0] stage9_remainder;
  logic [15:0] stage10_remainder;
  logic [15:0] stage11_remainder;
  logic [16:12] stage9_quotient;
  logic [16:8]  stage10_quotient;
  logic [16:4]  stage11_quotient;
  logic [17:0] step3;
  logic [17:0] step4;
  logic [17:0] step5;
  logic [17:0] step6;
  logic [17:0] step7;
  logic [17:0] step8;

  // stage 8: quotient bits 16 to 12
  assign qm3 = {2'b00, stage8_qm} + {1'b0, stage8_qm, 1'b0};

  // bit 16 is set only for qm = 2^15, which leaves no remainder
  assign top_bit = (stage8_qm == 16'h8000);

  // the first step starts from 2^15, so its digit is 3 up to qm = 43690 and 2 above
  assign first_three = (stage8_qm <= 16'd43690);
  assign first_remainder = first_three ? 18'h20000 - {2'b00, stage8_qm} - {1'b0, stage8_qm, 1'b0} : 18'h20000 - {1'b0, stage8_qm, 1'b0};
  assign step2 = radix4_step(top_bit ? 16'd0 : first_remainder[15:0], stage8_qm, qm3);

  always_ff @(posedge stage_clk[9]) begin
    stage9_qm <= stage8_qm;
    stage9_qm3 <= qm3;
    stage9_remainder <= step2[15:0];
    stage9_quotient <= {top_bit, !top_bit, first_three && !top_bit, step2[17:16]};
  end

  // stage 9: bits 11 to 8
  assign step3 = radix4_step(stage9_remainder, stage9_qm, stage9_qm3);
  assign step4 = radix4_step(step3[15:0], stage9_qm, stage9_qm3);

  always_ff @(posedge stage_clk[10]) begin
    stage10_qm <= stage9_qm;
    stage10_qm3 <= stage9_qm3;
    stage10_remainder <= step4[15:0];
    stage10_quotient <= {stage9_quotient, step3[17:16], step4[17:16]};
  end

  // stage 10: bits 7 to 4
  assign step5 = radix4_step(stage10_remainder, stage10_qm, stage10_qm3);
  assign step6 = radix4_step(step5[15:0], stage10_qm, stage10_qm3);

  always_ff @(posedge stage_clk[11]) begin
    stage11_qm <= stage10_qm;
    stage11_qm3 <= stage10_qm3;
    stage11_remainder <= step6[15:0];
    stage11_quotient <= {stage10_quotient, step5[17:16], step6[17:16]};
  end

  // stage 11: bits 3 to 0
  assign step7 = radix4_step(stage11_remainder, stage11_qm, stage11_qm3);
  assign step8 = radix4_step(step7[15:0], stage11_qm, stage11_qm3);

  always_ff @(posedge stage_clk[12]) begin
    stage12_r <= {stage11_quotient, step7[17:16], step8[17:16]};
  end

endmodule
