module wdet_update (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [17:6]        stage_clk,
  input  logic               stage15_round,
  input  logic        [23:0] stage5_s_low,
  input  logic signed [21:0] stage5_gs0,
  input  logic signed [21:0] stage5_gs1,
  input  logic        [3:0]  stage5_k,
  input  logic signed [15:0] stage5_p00,
  input  logic signed [15:0] stage5_p01,
  input  logic signed [15:0] stage5_p11,
  input  logic        [15:0] stage5_count,
  output logic        [63:0] stage17_entry,
  output logic               stage17_pass
);

  localparam logic signed [43:0] B_MAX = 44'sd4194303;
  localparam logic signed [43:0] B_MIN = -44'sd4194304;
  localparam logic signed [18:0] ENTRY_MAX = 19'sd32767;
  localparam logic signed [18:0] ENTRY_MIN = -19'sd32767;
  localparam logic [15:0] LFSR_SEED = 16'hACE1;

  // scaled old entry with the shift-and-add form of 1/lambda
  function automatic logic signed [21:0] scale_first(input logic signed [15:0] p, input logic [3:0] k);
    logic signed [23:0] e;
    logic signed [23:0] t1;
    e = {p, 8'd0};
    t1 = e >>> k;
    return 22'(t1 + (t1 >>> k));
  endfunction

  function automatic logic signed [22:0] saturate_b(input logic signed [43:0] a, input logic [3:0] zeros);
    logic signed [43:0] shifted;
    shifted = a >>> (5'd18 - zeros);
    return (shifted > B_MAX) ? B_MAX[22:0] : (shifted < B_MIN) ? B_MIN[22:0] : shifted[22:0];
  endfunction

  function automatic logic signed [15:0] round_clamp(
    input logic signed [24:0] d,
    input logic signed [25:0] c,
    input logic        [7:0]  u
  );
    logic signed [26:0] f;
    logic signed [18:0] r;
    f = 27'(d) - 27'(c) + $signed({19'd0, u});
    r = 19'(f >>> 8);
    return (r > ENTRY_MAX) ? ENTRY_MAX[15:0] : (r < ENTRY_MIN) ? ENTRY_MIN[15:0] : r[15:0];
  endfunction

  logic signed [15:0] p00 [6:14];
  logic signed [15:0] p01 [6:14];
  logic signed [15:0] p11 [6:14];
  logic        [15:0] count [6:16];
  logic        [3:0]  k [6:14];

  // old entries, count and k travel with the update
  logic signed [15:0] stage6_p00;
  logic signed [15:0] stage6_p01;
  logic signed [15:0] stage6_p11;
  logic        [15:0] stage6_count;
  logic        [3:0]  stage6_k;

  always_ff @(posedge stage_clk[6]) begin
    stage6_p00 <= stage5_p00;
    stage6_p01 <= stage5_p01;
    stage6_p11 <= stage5_p11;
    stage6_count <= stage5_count;
    stage6_k <= stage5_k;
  end

  assign p00[6] = stage6_p00;
  assign p01[6] = stage6_p01;
  assign p11[6] = stage6_p11;
  assign count[6] = stage6_count;
  assign k[6] = stage6_k;

  for (genvar stage = 7; stage <= 14; stage++) begin : entry_gen
    logic signed [15:0] p00_held;
    logic signed [15:0] p01_held;
    logic signed [15:0] p11_held;
    logic        [3:0]  k_held;

    always_ff @(posedge stage_clk[stage]) begin
      p00_held <= p00[stage-1];
      p01_held <= p01[stage-1];
      p11_held <= p11[stage-1];
      k_held <= k[stage-1];
    end

    assign p00[stage] = p00_held;
    assign p01[stage] = p01_held;
    assign p11[stage] = p11_held;
    assign k[stage] = k_held;
  end

  for (genvar stage = 7; stage <= 16; stage++) begin : count_gen
    logic [15:0] count_held;

    always_ff @(posedge stage_clk[stage]) begin
      count_held <= count[stage-1];
    end

    assign count[stage] = count_held;
  end

  // stage 6: Q and Ql
  logic        [23:0] stage6_s;
  logic signed [21:0] stage6_gs0;
  logic signed [21:0] stage6_gs1;
  logic        [24:0] q;
  logic        [24:0] ql;

  always_ff @(posedge stage_clk[6]) begin
    stage6_s <= stage5_s_low;
    stage6_gs0 <= stage5_gs0;
    stage6_gs1 <= stage5_gs1;
  end

  assign q = {4'd0, (9'd1 << k[6]) - 9'd1, 12'd0} + {1'b0, stage6_s};
  assign ql = q - (q >> k[6]);

  // stages 6 and 7: a = gs gs'
  logic signed [43:0] a00;
  logic signed [43:0] a01;
  logic signed [43:0] a11;

  wdet_mult_2stage #(.A_WIDTH(22), .B_WIDTH(22), .B_SIGNED(1'b1), .PIECE_WIDTH(8)) u_a00 (
    .clk(stage_clk[7]),
    .a(stage6_gs0),
    .b(stage6_gs0),
    .product(a00)
  );

  wdet_mult_2stage #(.A_WIDTH(22), .B_WIDTH(22), .B_SIGNED(1'b1), .PIECE_WIDTH(8)) u_a01 (
    .clk(stage_clk[7]),
    .a(stage6_gs0),
    .b(stage6_gs1),
    .product(a01)
  );

  wdet_mult_2stage #(.A_WIDTH(22), .B_WIDTH(22), .B_SIGNED(1'b1), .PIECE_WIDTH(8)) u_a11 (
    .clk(stage_clk[7]),
    .a(stage6_gs1),
    .b(stage6_gs1),
    .product(a11)
  );

  // stage 7: leading one and qm
  logic [24:0] stage7_ql;
  logic [3:0]  zeros;
  logic [24:0] normalized;
  logic [15:0] qm;

  always_ff @(posedge stage_clk[7]) begin
    stage7_ql <= ql;
  end

  always_comb begin
    zeros = 4'd10;
    for (int position = 14; position <= 24; position++) begin
      if (stage7_ql[position]) begin
        zeros = 4'(24 - position);
      end
    end
  end

  assign normalized = stage7_ql << zeros;
  assign qm = normalized[24:9];

  logic        [3:0]  stage8_zeros;
  logic        [15:0] stage8_qm;
  logic        [17:0] stage8_qm3;
  logic signed [43:0] stage8_a00;
  logic signed [43:0] stage8_a01;
  logic signed [43:0] stage8_a11;

  always_ff @(posedge stage_clk[8]) begin
    stage8_zeros <= zeros;
    stage8_qm <= qm;
    stage8_qm3 <= {2'b00, qm} + {1'b0, qm, 1'b0};
    stage8_a00 <= a00;
    stage8_a01 <= a01;
    stage8_a11 <= a11;
  end

  // stages 8 to 12: r = floor(2^31 / qm)
  logic [16:0] stage13_r;

  wdet_reciprocal u_reciprocal (
    .stage_clk(stage_clk[13:9]),
    .stage8_qm(stage8_qm),
    .stage8_qm3(stage8_qm3),
    .stage13_r(stage13_r)
  );

  // stage 8: b = a >>> (L - 6), saturated to 23 bits
  logic signed [22:0] b00 [9:13];
  logic signed [22:0] b01 [9:13];
  logic signed [22:0] b11 [9:13];

  for (genvar stage = 9; stage <= 13; stage++) begin : b_gen
    logic signed [22:0] b00_held;
    logic signed [22:0] b01_held;
    logic signed [22:0] b11_held;

    if (stage == 9) begin : saturate_gen
      always_ff @(posedge stage_clk[stage]) begin
        b00_held <= saturate_b(stage8_a00, stage8_zeros);
        b01_held <= saturate_b(stage8_a01, stage8_zeros);
        b11_held <= saturate_b(stage8_a11, stage8_zeros);
      end
    end else begin : carry_gen
      always_ff @(posedge stage_clk[stage]) begin
        b00_held <= b00[stage-1];
        b01_held <= b01[stage-1];
        b11_held <= b11[stage-1];
      end
    end

    assign b00[stage] = b00_held;
    assign b01[stage] = b01_held;
    assign b11[stage] = b11_held;
  end

  // stages 12 to 14: D = P / lambda
  logic signed [21:0] stage13_t2 [3];
  logic signed [21:0] stage14_t3 [3];
  logic signed [24:0] stage15_d [3];
  logic signed [15:0] stage12_p [3];
  logic signed [15:0] stage14_p [3];

  assign stage12_p = '{p00[12], p01[12], p11[12]};
  assign stage14_p = '{p00[14], p01[14], p11[14]};

  for (genvar index = 0; index < 3; index++) begin : scale_gen
    always_ff @(posedge stage_clk[13]) begin
      stage13_t2[index] <= scale_first(stage12_p[index], k[12]);
    end

    always_ff @(posedge stage_clk[14]) begin
      stage14_t3[index] <= stage13_t2[index] + (stage13_t2[index] >>> {k[13], 1'b0});
    end

    always_ff @(posedge stage_clk[15]) begin
      stage15_d[index] <= 25'($signed({stage14_p[index], 8'd0})) + 25'(stage14_t3[index]) + 25'(stage14_t3[index] >>> {k[14], 2'b00});
    end
  end

  // stages 13 and 14: C = (b r) >>> 14
  logic signed [39:0] br [3];
  logic signed [25:0] stage15_c [3];
  logic signed [22:0] stage13_b [3];

  assign stage13_b = '{b00[13], b01[13], b11[13]};

  for (genvar index = 0; index < 3; index++) begin : correction_gen
    wdet_mult_2stage #(.A_WIDTH(23), .B_WIDTH(17), .B_SIGNED(1'b0), .PIECE_WIDTH(6)) u_br (
      .clk(stage_clk[14]),
      .a(stage13_b[index]),
      .b(stage13_r),
      .product(br[index])
    );

    always_ff @(posedge stage_clk[15]) begin
      stage15_c[index] <= 26'(br[index] >>> 14);
    end
  end

  // stage 15: dithered rounding and clamp
  logic [15:0] lfsr;
  logic signed [15:0] stage16_r00;
  logic signed [15:0] stage16_r01;
  logic signed [15:0] stage16_r11;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr <= LFSR_SEED;
    end else if (stage15_round) begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  always_ff @(posedge stage_clk[16]) begin
    stage16_r00 <= round_clamp(stage15_d[0], stage15_c[0], lfsr[7:0]);
    stage16_r01 <= round_clamp(stage15_d[1], stage15_c[1], lfsr[11:4]);
    stage16_r11 <= round_clamp(stage15_d[2], stage15_c[2], lfsr[15:8]);
  end

  // stages 16 and 17: positive-definite test and count + 1
  logic signed [31:0] r00_r11;
  logic signed [31:0] r01_r01;
  logic signed [15:0] stage17_r00;
  logic signed [15:0] stage17_r01;
  logic signed [15:0] stage17_r11;
  logic        [15:0] stage17_count;
  logic               stage17_diagonal;

  wdet_mult_2stage #(.A_WIDTH(16), .B_WIDTH(16), .B_SIGNED(1'b1), .PIECE_WIDTH(8)) u_r00_r11 (
    .clk(stage_clk[17]),
    .a(stage16_r00),
    .b(stage16_r11),
    .product(r00_r11)
  );

  wdet_mult_2stage #(.A_WIDTH(16), .B_WIDTH(16), .B_SIGNED(1'b1), .PIECE_WIDTH(8)) u_r01_r01 (
    .clk(stage_clk[17]),
    .a(stage16_r01),
    .b(stage16_r01),
    .product(r01_r01)
  );

  always_ff @(posedge stage_clk[17]) begin
    stage17_r00 <= stage16_r00;
    stage17_r01 <= stage16_r01;
    stage17_r11 <= stage16_r11;
    stage17_count <= (count[16] == 16'hFFFF) ? count[16] : count[16] + 16'd1;
    stage17_diagonal <= (stage16_r00 > 16'sd0) && (stage16_r11 > 16'sd0);
  end

  assign stage17_pass = stage17_diagonal && (r00_r11 > r01_r01);
  assign stage17_entry = {stage17_count, stage17_r11, stage17_r01, stage17_r00};

endmodule
