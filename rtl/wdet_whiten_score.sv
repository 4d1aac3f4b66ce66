module wdet_whiten_score (
  input  logic               clk,
  input  logic signed [15:0] stage2_p00,
  input  logic signed [15:0] stage2_p01,
  input  logic signed [15:0] stage2_p11,
  input  logic signed [10:0] stage2_d0,
  input  logic signed [10:0] stage2_d1,
  input  logic        [15:0] stage5_train,
  output logic        [15:0] stage5_score,
  output logic               stage5_negative,
  output logic               stage5_saturated,
  output logic               stage5_below_train,
  output logic        [23:0] stage5_s_low,
  output logic signed [21:0] stage5_gs0,
  output logic signed [21:0] stage5_gs1
);

  localparam logic signed [27:0] GS_MAX = 28'sd2097151;
  localparam logic signed [27:0] GS_MIN = -28'sd2097152;

  logic signed [26:0] p00_d0;
  logic signed [26:0] p01_d1;
  logic signed [26:0] p01_d0;
  logic signed [26:0] p11_d1;
  logic signed [10:0] stage3_d0;
  logic signed [10:0] stage3_d1;
  logic signed [27:0] g0;
  logic signed [27:0] g1;
  logic signed [27:0] stage4_g0;
  logic signed [27:0] stage4_g1;
  logic signed [21:0] stage4_gs0;
  logic signed [21:0] stage4_gs1;
  logic signed [10:0] stage4_d0;
  logic signed [10:0] stage4_d1;
  logic signed [38:0] d0_g0;
  logic signed [38:0] d1_g1;
  logic signed [39:0] s;
  logic signed [39:0] s_minus_train;

  // stages 2 and 3: g = P d
  wdet_mult_2stage #(.A_WIDTH(16), .B_WIDTH(11), .B_SIGNED(1'b1), .PIECE_WIDTH(6)) u_p00_d0 (
    .clk(clk),
    .a(stage2_p00),
    .b(stage2_d0),
    .product(p00_d0)
  );

  wdet_mult_2stage #(.A_WIDTH(16), .B_WIDTH(11), .B_SIGNED(1'b1), .PIECE_WIDTH(6)) u_p01_d1 (
    .clk(clk),
    .a(stage2_p01),
    .b(stage2_d1),
    .product(p01_d1)
  );

  wdet_mult_2stage #(.A_WIDTH(16), .B_WIDTH(11), .B_SIGNED(1'b1), .PIECE_WIDTH(6)) u_p01_d0 (
    .clk(clk),
    .a(stage2_p01),
    .b(stage2_d0),
    .product(p01_d0)
  );

  wdet_mult_2stage #(.A_WIDTH(16), .B_WIDTH(11), .B_SIGNED(1'b1), .PIECE_WIDTH(6)) u_p11_d1 (
    .clk(clk),
    .a(stage2_p11),
    .b(stage2_d1),
    .product(p11_d1)
  );

  always_ff @(posedge clk) begin
    stage3_d0 <= stage2_d0;
    stage3_d1 <= stage2_d1;
  end

  assign g0 = 28'(p00_d0) + 28'(p01_d1);
  assign g1 = 28'(p01_d0) + 28'(p11_d1);

  always_ff @(posedge clk) begin
    stage4_g0 <= g0;
    stage4_g1 <= g1;
    stage4_gs0 <= (g0 > GS_MAX) ? GS_MAX[21:0] : (g0 < GS_MIN) ? GS_MIN[21:0] : g0[21:0];
    stage4_gs1 <= (g1 > GS_MAX) ? GS_MAX[21:0] : (g1 < GS_MIN) ? GS_MIN[21:0] : g1[21:0];
    stage4_d0 <= stage3_d0;
    stage4_d1 <= stage3_d1;
  end

  // stages 4 and 5: S = d'g
  wdet_mult_2stage #(.A_WIDTH(28), .B_WIDTH(11), .B_SIGNED(1'b1), .PIECE_WIDTH(6)) u_d0_g0 (
    .clk(clk),
    .a(stage4_g0),
    .b(stage4_d0),
    .product(d0_g0)
  );

  wdet_mult_2stage #(.A_WIDTH(28), .B_WIDTH(11), .B_SIGNED(1'b1), .PIECE_WIDTH(6)) u_d1_g1 (
    .clk(clk),
    .a(stage4_g1),
    .b(stage4_d1),
    .product(d1_g1)
  );

  always_ff @(posedge clk) begin
    stage5_gs0 <= stage4_gs0;
    stage5_gs1 <= stage4_gs1;
  end

  assign s = 40'(d0_g0) + 40'(d1_g1);

  // the training compare runs on its own sum so that it does not wait for the score
  assign s_minus_train = 40'(d0_g0) + 40'(d1_g1) - $signed({16'd0, stage5_train, 8'd0});

  // score, clamped at zero and saturated at 0xFFFF
  assign stage5_negative = s[39];
  assign stage5_saturated = !s[39] && (s[38:24] != '0);
  assign stage5_score = s[39] ? 16'd0 : stage5_saturated ? 16'hFFFF : s[23:8];
  assign stage5_below_train = !s[39] && s_minus_train[39];
  assign stage5_s_low = s[23:0];

endmodule
