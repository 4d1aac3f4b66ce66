module wdet_distributor (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   group_valid,
  input  logic                   group_first,
  input  logic                   group_last,
  input  logic [9:0]             group_index,
  input  logic [1:0]             group_tag,
  input  logic [1:0]             group_rows_valid,
  input  logic [79:0]            group_test,
  input  logic [79:0]            group_ref,
  input  logic [15:0][11:0]      bound_active,
  input  logic [3:0][15:0]       out_prev,
  output logic                   in_valid,
  output logic                   in_line_start,
  output logic [9:0]             in_group,
  output logic [1:0]             in_line_tag,
  output logic [1:0]             in_rows_valid,
  output logic [3:0][9:0]        in_test0,
  output logic [3:0][9:0]        in_test1,
  output logic [3:0][9:0]        in_ref0,
  output logic [3:0][9:0]        in_ref1,
  output logic [3:0][3:0]        in_region,
  output logic [3:0][7:0]        in_cur_left,
  output logic [3:0][7:0]        in_cur_right,
  output logic [3:0][15:0]       in_prev_left,
  output logic [3:0][15:0]       in_prev_right
);

  logic [3:0][1:0][9:0] test_channel;
  logic [3:0][1:0][9:0] ref_channel;
  logic [3:0][7:0]      intensity;
  logic [15:0]          bound_below;
  logic [15:0]          bound_equal;
  logic [3:0][3:0]      region;

  logic                 stage_valid;
  logic                 stage_first;
  logic                 stage_last;
  logic [9:0]           stage_index;
  logic [1:0]           stage_tag;
  logic [1:0]           stage_rows_valid;
  logic [3:0][1:0][9:0] stage_test;
  logic [3:0][1:0][9:0] stage_ref;
  logic [3:0][7:0]      stage_intensity;
  logic [3:0][3:0]      stage_region;
  logic [7:0]           previous_intensity;
  logic                 stage_end;

  logic                 out_first;
  logic                 out_last;
  logic [6:1]           first_delay;
  logic [6:1]           last_delay;
  logic [3:0][15:0]     prev_delay1;
  logic [3:0][15:0]     prev_delay2;
  logic [15:0]          prev_delay3;

  // bus bit 8b + 2t + c is bit b of tap t, channel c
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int c = 0; c < 2; c++) begin
        for (int b = 0; b < 10; b++) begin
          test_channel[t][c][b] = group_test[8 * b + 2 * t + c];
          ref_channel[t][c][b] = group_ref[8 * b + 2 * t + c];
        end
      end
    end
  end

  // reference intensity
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      intensity[t] = 8'(({1'b0, ref_channel[t][0]} + {1'b0, ref_channel[t][1]}) >> 3);
    end
  end

  // region index: BOUND = 4q + r lies at or below column 4i + t when q < i, or q = i and r <= t
  always_comb begin
    for (int n = 0; n < 16; n++) begin
      bound_below[n] = bound_active[n][11:2] < group_index;
      bound_equal[n] = bound_active[n][11:2] == group_index;
    end
    for (int t = 0; t < 4; t++) begin
      region[t] = 4'd0;
      for (int n = 0; n < 16; n++) begin
        if (bound_below[n] || (bound_equal[n] && bound_active[n][1:0] <= 2'(t))) begin
          region[t] = 4'(n);
        end
      end
    end
  end

  // group stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
      stage_last <= 1'b0;
    end else begin
      stage_valid <= group_valid;
      stage_first <= group_first;
      stage_last <= group_last;
    end
  end

  always_ff @(posedge clk) begin
    stage_index <= group_index;
    stage_tag <= group_tag;
    stage_rows_valid <= group_rows_valid;
    stage_test <= test_channel;
    stage_ref <= ref_channel;
    stage_intensity <= intensity;
    stage_region <= region;
    previous_intensity <= stage_intensity[3];
  end

  // the last group before a cut is the right edge of its line
  assign stage_end = stage_last || !group_valid || group_first;

  // partition inputs, with the edge columns substituted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_line_start <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      in_valid <= stage_valid;
      in_line_start <= stage_valid & stage_first;
      out_first <= stage_first;
      out_last <= stage_end;
    end
  end

  always_ff @(posedge clk) begin
    in_group <= stage_index;
    in_line_tag <= stage_tag;
    in_rows_valid <= stage_rows_valid;
    for (int t = 0; t < 4; t++) begin
      in_test0[t] <= stage_test[t][0];
      in_test1[t] <= stage_test[t][1];
      in_ref0[t] <= stage_ref[t][0];
      in_ref1[t] <= stage_ref[t][1];
      in_region[t] <= stage_region[t];
    end
    in_cur_left[0] <= stage_first ? stage_intensity[0] : previous_intensity;
    in_cur_left[1] <= stage_intensity[0];
    in_cur_left[2] <= stage_intensity[1];
    in_cur_left[3] <= stage_intensity[2];
    in_cur_right[0] <= stage_intensity[1];
    in_cur_right[1] <= stage_intensity[2];
    in_cur_right[2] <= stage_intensity[3];
    in_cur_right[3] <= stage_end ? stage_intensity[3] : intensity[0];
  end

  // previous rows: two registers within a group, one from tap 0 back to tap 3, three from tap 3 on to tap 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_delay <= '0;
      last_delay <= '0;
    end else begin
      first_delay <= {first_delay[5:1], out_first};
      last_delay <= {last_delay[5:1], out_last};
    end
  end

  always_ff @(posedge clk) begin
    prev_delay1 <= out_prev;
    prev_delay2 <= prev_delay1;
    prev_delay3 <= prev_delay2[3];
  end

  // the tap 0 to tap 3 path crosses the strip, so its substitution is placed after the register
  assign in_prev_left[0] = first_delay[6] ? prev_delay2[0] : prev_delay3;
  assign in_prev_left[1] = prev_delay2[0];
  assign in_prev_left[2] = prev_delay2[1];
  assign in_prev_left[3] = prev_delay2[2];
  assign in_prev_right[0] = prev_delay2[1];
  assign in_prev_right[1] = prev_delay2[2];
  assign in_prev_right[2] = prev_delay2[3];
  assign in_prev_right[3] = last_delay[6] ? prev_delay2[3] : prev_delay1[0];

endmodule
