module wdet_update #(
  parameter int UPDATE_INTERVAL = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic [17:6]        stage_clk,
  input  logic [16:6]        stage_update,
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

  // the shared datapath rounds p01 a stage early, so its scaled entries are due a stage early
  localparam int SCALE_FIRST = (UPDATE_INTERVAL == 2) ? 10 : 11;
  localparam int ENTRY_LAST = SCALE_FIRST + 3;

  function automatic logic signed [22:0] saturate_b(input logic signed [43:0] a, input logic [3:0] zeros);
    logic signed [43:0] shifted;
    shifted = a >>> (5'd18 - zeros);
    return (shifted > B_MAX) ? B_MAX[22:0] : (shifted < B_MIN) ? B_MIN[22:0] : shifted[22:0];
  endfunction

  // D + u: the dither fills the low byte of E, which is zero
  function automatic logic signed [24:0] dithered(
    input logic signed [15:0] p,
    input logic        [7:0]  u,
    input logic signed [21:0] t4
  );
    return 25'($signed({p, u})) + 25'(t4);
  endfunction

  function automatic logic signed [15:0] round_clamp(input logic signed [24:0] du, input logic signed [25:0] c);
    logic signed [26:0] f;
    logic signed [18:0] r;
    f = 27'(du) - 27'(c);
    r = 19'(f >>> 8);
    return (r > ENTRY_MAX) ? ENTRY_MAX[15:0] : (r < ENTRY_MIN) ? ENTRY_MIN[15:0] : r[15:0];
  endfunction

  logic signed [15:0] p00 [6:ENTRY_LAST];
  logic signed [15:0] p01 [6:ENTRY_LAST];
  logic signed [15:0] p11 [6:ENTRY_LAST];
  logic        [3:0]  k [6:ENTRY_LAST-1];
  logic        [15:0] count [6:16];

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

  for (genvar stage = 7; stage <= ENTRY_LAST; stage++) begin : entry_gen
    logic signed [15:0] p00_held;
    logic signed [15:0] p01_held;
    logic signed [15:0] p11_held;

    always_ff @(posedge stage_clk[stage]) begin
      p00_held <= p00[stage-1];
      p01_held <= p01[stage-1];
      p11_held <= p11[stage-1];
    end

    assign p00[stage] = p00_held;
    assign p01[stage] = p01_held;
    assign p11[stage] = p11_held;
  end

  for (genvar stage = 7; stage <= ENTRY_LAST - 1; stage++) begin : k_gen
    logic [3:0] k_held;

    always_ff @(posedge stage_clk[stage]) begin
      k_held <= k[stage-1];
    end

    assign k[stage] = k_held;
  end

  for (genvar stage = 7; stage <= 16; stage++) begin : count_gen
    logic [15:0] count_held;

    always_ff @(posedge stage_clk[stage]) begin
      count_held <= count[stage-1];
    end

    assign count[stage] = count_held;
  end

  // stage 6: Ql = Q - (Q >> k)
  logic        [23:0] stage6_s;
  logic signed [21:0] stage6_gs0;
  logic signed [21:0] stage6_gs1;
  logic        [24:0] q_offset;
  logic        [24:0] ql;

  always_ff @(posedge stage_clk[6]) begin
    stage6_s <= stage5_s_low;
    stage6_gs0 <= stage5_gs0;
    stage6_gs1 <= stage5_gs1;
  end

  // (2^k - 1) * 4096 is a multiple of 2^k, so Q >> k is the sum of its part and S >> k
  assign q_offset = {4'd0, (9'd1 << k[6]) - 9'd1, 12'd0};
  assign ql = q_offset - (q_offset >> k[6]) + {1'b0, stage6_s} - {1'b0, stage6_s >> k[6]};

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

  logic [3:0]  stage8_zeros;
  logic [15:0] stage8_qm;

  always_ff @(posedge stage_clk[8]) begin
    stage8_zeros <= zeros;
    stage8_qm <= qm;
  end

  // stages 8 to 11: r = floor(2^31 / qm)
  logic [16:0] stage12_r;

  wdet_reciprocal u_reciprocal (
    .stage_clk(stage_clk[12:9]),
    .stage8_qm(stage8_qm),
    .stage12_r(stage12_r)
  );

  // D = P / lambda by shift and add
  logic signed [15:0] scale_p [3];
  logic signed [23:0] scale_e [3];
  logic signed [21:0] t2 [3];
  logic signed [21:0] t3 [3];
  logic signed [21:0] t4 [3];

  assign scale_p = '{p00[SCALE_FIRST], p01[SCALE_FIRST], p11[SCALE_FIRST]};

  for (genvar index = 0; index < 3; index++) begin : scale_gen
    assign scale_e[index] = {scale_p[index], 8'd0};

    // t1 >>> k is E >>> 2k, so t2 takes one sum
    always_ff @(posedge stage_clk[SCALE_FIRST+1]) begin
      t2[index] <= 22'((scale_e[index] >>> k[SCALE_FIRST]) + (scale_e[index] >>> {k[SCALE_FIRST], 1'b0}));
    end

    always_ff @(posedge stage_clk[SCALE_FIRST+2]) begin
      t3[index] <= t2[index] + (t2[index] >>> {k[SCALE_FIRST+1], 1'b0});
    end

    always_ff @(posedge stage_clk[SCALE_FIRST+3]) begin
      t4[index] <= t3[index] + (t3[index] >>> {k[SCALE_FIRST+2], 2'b00});
    end
  end

  // dither generator; lfsr_next is what an update at stage 14 finds at stage 15
  logic [15:0] lfsr;
  logic [15:0] lfsr_next;

  assign lfsr_next = stage_update[15] ? {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]} : lfsr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr <= LFSR_SEED;
    end else begin
      lfsr <= lfsr_next;
    end
  end

  // stages 8 to 17: b, C, rounding and the positive-definite test
  logic signed [15:0] stage17_r00;
  logic signed [15:0] stage17_r01;
  logic signed [15:0] stage17_r11;
  logic               stage17_diagonal;

  if (UPDATE_INTERVAL == 2) begin : shared_gen
    // at most one update in every two stages, so each register below holds its value for two cycles
    // and one multiplier serves an update in two stages that follow each other
    logic a_partial_clk;
    logic a_pair_clk;
    logic c_partial_clk;
    logic round_pair_clk;
    logic definite_partial_clk;

    wdet_clock_gate u_a_partial_gate (
      .clk(clk),
      .enable(stage_update[6] || stage_update[7]),
      .test_enable(test_enable),
      .gated_clk(a_partial_clk)
    );

    wdet_clock_gate u_a_pair_gate (
      .clk(clk),
      .enable(stage_update[7] || stage_update[8]),
      .test_enable(test_enable),
      .gated_clk(a_pair_clk)
    );

    wdet_clock_gate u_c_partial_gate (
      .clk(clk),
      .enable(stage_update[12] || stage_update[13]),
      .test_enable(test_enable),
      .gated_clk(c_partial_clk)
    );

    wdet_clock_gate u_round_pair_gate (
      .clk(clk),
      .enable(stage_update[13] || stage_update[14]),
      .test_enable(test_enable),
      .gated_clk(round_pair_clk)
    );

    wdet_clock_gate u_definite_partial_gate (
      .clk(clk),
      .enable(stage_update[15] || stage_update[16]),
      .test_enable(test_enable),
      .gated_clk(definite_partial_clk)
    );

    // stages 6 to 8: a00 then a01 on one multiplier, a11 on the other
    logic signed [21:0] a_factor;
    logic signed [43:0] a_pair;
    logic signed [43:0] a11;
    logic signed [43:0] a_pair_held;
    logic signed [43:0] stage8_a11;

    assign a_factor = stage_update[7] ? stage6_gs1 : stage6_gs0;

    wdet_mult_2stage #(.A_WIDTH(22), .B_WIDTH(22), .B_SIGNED(1'b1), .PIECE_WIDTH(8)) u_a_pair (
      .clk(a_partial_clk),
      .a(stage6_gs0),
      .b(a_factor),
      .product(a_pair)
    );

    wdet_mult_2stage #(.A_WIDTH(22), .B_WIDTH(22), .B_SIGNED(1'b1), .PIECE_WIDTH(8)) u_a11 (
      .clk(stage_clk[7]),
      .a(stage6_gs1),
      .b(stage6_gs1),
      .product(a11)
    );

    always_ff @(posedge a_pair_clk) begin
      a_pair_held <= a_pair;
    end

    always_ff @(posedge stage_clk[8]) begin
      stage8_a11 <= a11;
    end

    // stages 8 and 9: b00 then b01 from the held product
    logic signed [22:0] b_pair;
    logic signed [22:0] b00 [9:12];
    logic signed [22:0] b01 [10:12];
    logic signed [22:0] b11 [9:12];

    assign b_pair = saturate_b(a_pair_held, stage8_zeros);

    for (genvar stage = 9; stage <= 12; stage++) begin : b_gen
      logic signed [22:0] b00_held;
      logic signed [22:0] b11_held;

      if (stage == 9) begin : saturate_gen
        always_ff @(posedge stage_clk[stage]) begin
          b00_held <= b_pair;
          b11_held <= saturate_b(stage8_a11, stage8_zeros);
        end
      end else begin : carry_gen
        always_ff @(posedge stage_clk[stage]) begin
          b00_held <= b00[stage-1];
          b11_held <= b11[stage-1];
        end
      end

      assign b00[stage] = b00_held;
      assign b11[stage] = b11_held;
    end

    for (genvar stage = 10; stage <= 12; stage++) begin : b01_gen
      logic signed [22:0] b01_held;

      if (stage == 10) begin : saturate_gen
        always_ff @(posedge stage_clk[stage]) begin
          b01_held <= b_pair;
        end
      end else begin : carry_gen
        always_ff @(posedge stage_clk[stage]) begin
          b01_held <= b01[stage-1];
        end
      end

      assign b01[stage] = b01_held;
    end

    // stages 12 to 14: C01 then C00 on one multiplier, C11 on the other
    logic signed [22:0] c_factor;
    logic signed [39:0] br_pair;
    logic signed [39:0] br11;
    logic signed [25:0] c_pair;
    logic signed [25:0] stage15_c11;

    assign c_factor = stage_update[13] ? b00[12] : b01[12];

    wdet_mult_2stage #(.A_WIDTH(23), .B_WIDTH(17), .B_SIGNED(1'b0), .PIECE_WIDTH(6)) u_c_pair (
      .clk(c_partial_clk),
      .a(c_factor),
      .b(stage12_r),
      .product(br_pair)
    );

    wdet_mult_2stage #(.A_WIDTH(23), .B_WIDTH(17), .B_SIGNED(1'b0), .PIECE_WIDTH(6)) u_c11 (
      .clk(stage_clk[14]),
      .a(b11[12]),
      .b(stage12_r),
      .product(br11)
    );

    always_ff @(posedge stage_clk[15]) begin
      stage15_c11 <= 26'(br11 >>> 14);
    end

    // stages 13 and 14: D + u, for p01 a stage ahead of p00; no update can step the dither in between
    logic signed [24:0] du_pair;
    logic signed [24:0] stage15_du11;

    always_ff @(posedge round_pair_clk) begin
      c_pair <= 26'(br_pair >>> 14);
      du_pair <= stage_update[14] ? dithered(p00[13], lfsr_next[7:0], t4[0]) : dithered(p01[13], lfsr_next[11:4], t4[1]);
    end

    always_ff @(posedge stage_clk[15]) begin
      stage15_du11 <= dithered(p11[13], lfsr_next[15:8], t4[2]);
    end

    // stages 14 and 15: rounding and clamp, R01 then R00 on one unit
    logic signed [15:0] r_pair;
    logic signed [15:0] stage15_r01;
    logic signed [15:0] stage16_r00;
    logic signed [15:0] stage16_r11;

    assign r_pair = round_clamp(du_pair, c_pair);

    always_ff @(posedge stage_clk[15]) begin
      stage15_r01 <= r_pair;
    end

    always_ff @(posedge stage_clk[16]) begin
      stage16_r00 <= r_pair;
      stage16_r11 <= round_clamp(stage15_du11, stage15_c11);
    end

    // stages 15 to 17: R01 R01 then R00 R11 on one multiplier
    logic signed [15:0] definite_a;
    logic signed [15:0] definite_b;
    logic signed [31:0] definite_product;
    logic signed [31:0] r01_r01;

    assign definite_a = stage_update[16] ? stage16_r00 : stage15_r01;
    assign definite_b = stage_update[16] ? stage16_r11 : stage15_r01;

    wdet_mult_2stage #(.A_WIDTH(16), .B_WIDTH(16), .B_SIGNED(1'b1), .PIECE_WIDTH(8)) u_definite (
      .clk(definite_partial_clk),
      .a(definite_a),
      .b(definite_b),
      .product(definite_product)
    );

    always_ff @(posedge stage_clk[17]) begin
      r01_r01 <= definite_product;
      stage17_r00 <= stage16_r00;
      stage17_r01 <= stage15_r01;
      stage17_r11 <= stage16_r11;
      stage17_diagonal <= (stage16_r00 > 16'sd0) && (stage16_r11 > 16'sd0);
    end

    assign stage17_pass = stage17_diagonal && (definite_product > r01_r01);

    // neighbouring stages share one unit, so an issue interval of 2 must never put updates in both.
    // The check starts with the first reset that lasts 8 cycles, because from a random start state the
    // reset synchronizers pass a few cycles of their own contents while the update bits hold any value.
    int unsigned reset_length = 0;
    bit reset_seen = 1'b0;

    always @(posedge clk) begin
      reset_length <= rst_n ? 0 : reset_length + 1;
      if (!rst_n && reset_length >= 7) begin
        reset_seen <= 1'b1;
      end
      assert (!reset_seen || !rst_n || $isunknown(stage_update) || !(|(stage_update[16:7] & stage_update[15:6])))
        else $error("wdet_update: updates in neighbouring stages share a unit");
    end

  end else begin : full_rate_gen
    // stages 6 and 7: a = gs gs'
    logic signed [43:0] a00;
    logic signed [43:0] a01;
    logic signed [43:0] a11;
    logic signed [43:0] stage8_a00;
    logic signed [43:0] stage8_a01;
    logic signed [43:0] stage8_a11;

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

    always_ff @(posedge stage_clk[8]) begin
      stage8_a00 <= a00;
      stage8_a01 <= a01;
      stage8_a11 <= a11;
    end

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

    // stages 13 and 14: C = (b r) >>> 14
    logic        [16:0] stage13_r;
    logic signed [22:0] stage13_b [3];
    logic signed [39:0] br [3];
    logic signed [25:0] stage15_c [3];

    always_ff @(posedge stage_clk[13]) begin
      stage13_r <= stage12_r;
    end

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

    // stage 14: D + u
    logic signed [24:0] stage15_du [3];

    always_ff @(posedge stage_clk[15]) begin
      stage15_du[0] <= dithered(p00[14], lfsr_next[7:0], t4[0]);
      stage15_du[1] <= dithered(p01[14], lfsr_next[11:4], t4[1]);
      stage15_du[2] <= dithered(p11[14], lfsr_next[15:8], t4[2]);
    end

    // stage 15: rounding and clamp
    logic signed [15:0] stage16_r00;
    logic signed [15:0] stage16_r01;
    logic signed [15:0] stage16_r11;

    always_ff @(posedge stage_clk[16]) begin
      stage16_r00 <= round_clamp(stage15_du[0], stage15_c[0]);
      stage16_r01 <= round_clamp(stage15_du[1], stage15_c[1]);
      stage16_r11 <= round_clamp(stage15_du[2], stage15_c[2]);
    end

    // stages 16 and 17: positive-definite test
    logic signed [31:0] r00_r11;
    logic signed [31:0] r01_r01;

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
      stage17_diagonal <= (stage16_r00 > 16'sd0) && (stage16_r11 > 16'sd0);
    end

    assign stage17_pass = stage17_diagonal && (r00_r11 > r01_r01);
  end

  // stage 16: count + 1
  logic [15:0] stage17_count;

  always_ff @(posedge stage_clk[17]) begin
    stage17_count <= (count[16] == 16'hFFFF) ? count[16] : count[16] + 16'd1;
  end

  assign stage17_entry = {stage17_count, stage17_r11, stage17_r01, stage17_r00};

endmodule
