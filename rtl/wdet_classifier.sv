module wdet_classifier (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  stage1_left,
  input  logic [7:0]  stage1_right,
  input  logic [7:0]  stage3_centre,
  input  logic [7:0]  stage4_above,
  input  logic [15:0] stage7_prev_left,
  input  logic [15:0] stage7_prev_right,
  input  logic [7:0]  flat,
  output logic [7:0]  pixel_class
);

  logic [7:2][7:0] left_stage;
  logic [7:2][7:0] right_stage;
  logic [7:4][7:0] centre_stage;
  logic [7:5][7:0] above_stage;
  logic [7:0]      window00;
  logic [7:0]      window01;
  logic [7:0]      window02;
  logic [7:0]      window10;
  logic [7:0]      window12;
  logic [7:0]      window20;
  logic [7:0]      window21;
  logic [7:0]      window22;
  logic [3:0][8:0] difference;
  logic [3:0][8:0] stage8_difference;
  logic [3:0]      stage8_band;
  logic [9:0]      limit;
  logic [3:0]      pattern;

  // delay to the previous rows of the neighbours
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_stage <= '0;
      right_stage <= '0;
      centre_stage <= '0;
      above_stage <= '0;
    end else begin
      left_stage <= {left_stage[6:2], stage1_left};
      right_stage <= {right_stage[6:2], stage1_right};
      centre_stage <= {centre_stage[6:4], stage3_centre};
      above_stage <= {above_stage[6:5], stage4_above};
    end
  end

  // window, rows r-2 to r from the top
  assign window00 = stage7_prev_left[15:8];
  assign window01 = above_stage[7];
  assign window02 = stage7_prev_right[15:8];
  assign window10 = stage7_prev_left[7:0];
  assign window12 = stage7_prev_right[7:0];
  assign window20 = left_stage[7];
  assign window21 = centre_stage[7];
  assign window22 = right_stage[7];

  // differences across the centre
  assign difference[0] = {1'b0, window10} - {1'b0, window12};
  assign difference[1] = {1'b0, window01} - {1'b0, window21};
  assign difference[2] = {1'b0, window00} - {1'b0, window22};
  assign difference[3] = {1'b0, window02} - {1'b0, window20};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage8_difference <= '0;
      stage8_band <= '0;
    end else begin
      stage8_difference <= difference;
      stage8_band <= window21[7:4];
    end
  end

  // pattern bits against the flatness threshold, both signs side by side
  assign limit = {2'b00, flat};

  for (genvar direction = 0; direction < 4; direction++) begin : direction_gen
    logic signed [9:0] signed_difference;
    logic signed [9:0] margin;

    assign signed_difference = {stage8_difference[direction][8], stage8_difference[direction]};
    assign margin = signed_difference + signed'(limit);
    assign pattern[direction] = signed_difference > signed'(limit) || margin[9];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_class <= '0;
    end else begin
      pixel_class <= {stage8_band, pattern};
    end
  end

endmodule
