module wdet_tap #(
  parameter int UPDATE_INTERVAL = 2
) (
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        in_valid,
  input  logic        in_line_start,
  input  logic [9:0]  in_test0,
  input  logic [9:0]  in_test1,
  input  logic [9:0]  in_ref0,
  input  logic [9:0]  in_ref1,
  input  logic [3:0]  in_region,
  input  logic [9:0]  in_group,
  input  logic [1:0]  in_line_tag,
  input  logic [1:0]  in_rows_valid,
  input  logic [7:0]  in_cur_left,
  input  logic [7:0]  in_cur_right,
  output logic [15:0] out_prev,
  input  logic [15:0] in_prev_left,
  input  logic [15:0] in_prev_right,
  output logic        event_valid,
  output logic [15:0] event_score,
  output logic [7:0]  event_class,
  output logic [3:0]  event_region,
  output logic [3:0]  event_flags,
  output logic [9:0]  event_group,
  output logic [1:0]  event_line_tag,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [8:0]  cfg_addr,
  input  logic [63:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [63:0] cfg_rdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // a pixel at the pins in cycle n enters the loop in n + 9 and its score returns in n + 16
  localparam int FLAT_STAGE = 8;
  localparam int LOOP_STAGE = 9;
  localparam int SCORE_STAGE = LOOP_STAGE + 7;
  localparam int SETTINGS_STAGE = SCORE_STAGE - 2;

  logic                        mem_enable;
  logic                        rst_n;
  logic                        valid;
  logic                        line_start;
  logic [9:0]                  test0;
  logic [9:0]                  test1;
  logic [9:0]                  ref0;
  logic [9:0]                  ref1;
  logic [3:0]                  region;
  logic [9:0]                  group;
  logic [1:0]                  line_tag;
  logic [1:0]                  rows_valid;
  logic [7:0]                  cur_left;
  logic [7:0]                  cur_right;
  logic [15:0]                 prev_left;
  logic [15:0]                 prev_right;
  logic                        request;
  logic                        write;
  logic [8:0]                  address;
  logic [63:0]                 write_data;
  logic                        line_entry;
  logic [LOOP_STAGE:2]         valid_stage;
  logic [SETTINGS_STAGE:2]     line_start_stage;
  logic [SCORE_STAGE-1:2][3:0] region_stage;
  logic [SCORE_STAGE:2][9:0]   group_stage;
  logic [SCORE_STAGE:2][1:0]   line_tag_stage;
  logic [3:2][1:0]             rows_valid_stage;
  logic [7:0]                  intensity;
  logic [7:0]                  pixel_class;
  logic [10:0]                 d0;
  logic [10:0]                 d1;
  logic [7:0]                  flat;
  logic [3:0]                  k;
  logic [15:0]                 train;
  logic [15:0][15:0]           thresholds;
  logic                        loop_request;
  logic                        loop_write;
  logic [7:0]                  loop_class;
  logic [63:0]                 loop_write_data;
  logic                        loop_ack;
  logic [63:0]                 loop_read_data;
  logic                        score_valid;
  logic [15:0]                 score;
  logic [3:0]                  score_flags;
  logic [7:0]                  score_class;

  wdet_reset_seq u_reset (
    .clk(pix_clk),
    .pin_rst_n(pix_rst_n),
    .scan_mode(scan_mode),
    .mem_enable(mem_enable),
    .rst_n(rst_n)
  );

  wdet_tap_input u_input (
    .clk(pix_clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_line_start(in_line_start),
    .in_test0(in_test0),
    .in_test1(in_test1),
    .in_ref0(in_ref0),
    .in_ref1(in_ref1),
    .in_region(in_region),
    .in_group(in_group),
    .in_line_tag(in_line_tag),
    .in_rows_valid(in_rows_valid),
    .in_cur_left(in_cur_left),
    .in_cur_right(in_cur_right),
    .in_prev_left(in_prev_left),
    .in_prev_right(in_prev_right),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .valid(valid),
    .line_start(line_start),
    .test0(test0),
    .test1(test1),
    .ref0(ref0),
    .ref1(ref1),
    .region(region),
    .group(group),
    .line_tag(line_tag),
    .rows_valid(rows_valid),
    .cur_left(cur_left),
    .cur_right(cur_right),
    .prev_left(prev_left),
    .prev_right(prev_right),
    .request(request),
    .write(write),
    .address(address),
    .write_data(write_data)
  );

  // pixel fields that travel beside the data
  assign line_entry = valid && line_start;

  always_ff @(posedge pix_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
      line_start_stage <= '0;
      region_stage <= '0;
      group_stage <= '0;
      line_tag_stage <= '0;
      rows_valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[LOOP_STAGE-1:2], valid};
      line_start_stage <= {line_start_stage[SETTINGS_STAGE-1:2], line_entry};
      region_stage <= {region_stage[SCORE_STAGE-2:2], region};
      group_stage <= {group_stage[SCORE_STAGE-1:2], group};
      line_tag_stage <= {line_tag_stage[SCORE_STAGE-1:2], line_tag};
      rows_valid_stage <= {rows_valid_stage[2], rows_valid};
    end
  end

  wdet_diff #(
    .DELAY(LOOP_STAGE - 1)
  ) u_diff (
    .clk(pix_clk),
    .rst_n(rst_n),
    .test0(test0),
    .test1(test1),
    .ref0(ref0),
    .ref1(ref1),
    .d0(d0),
    .d1(d1)
  );

  wdet_line_store u_line_store (
    .clk(pix_clk),
    .rst_n(rst_n),
    .mem_enable(mem_enable),
    .test_enable(scan_en),
    .stage1_valid(valid),
    .stage1_group(group),
    .stage1_ref0(ref0),
    .stage1_ref1(ref1),
    .stage2_valid(valid_stage[2]),
    .stage2_group(group_stage[2]),
    .stage2_parity(line_tag_stage[2][0]),
    .stage3_valid(valid_stage[3]),
    .stage3_lane(group_stage[3][1:0]),
    .stage3_parity(line_tag_stage[3][0]),
    .stage3_rows_valid(rows_valid_stage[3]),
    .stage3_intensity(intensity),
    .out_prev(out_prev)
  );

  wdet_classifier u_classifier (
    .clk(pix_clk),
    .rst_n(rst_n),
    .stage1_left(cur_left),
    .stage1_right(cur_right),
    .stage3_centre(intensity),
    .stage4_above(out_prev[15:8]),
    .stage7_prev_left(prev_left),
    .stage7_prev_right(prev_right),
    .flat(flat),
    .pixel_class(pixel_class)
  );

  wdet_tap_config #(
    .FLAT_STAGE(FLAT_STAGE),
    .LOOP_STAGE(LOOP_STAGE),
    .THRESH_STAGE(SCORE_STAGE - 1)
  ) u_config (
    .clk(pix_clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .request(request),
    .write(write),
    .address(address),
    .write_data(write_data),
    .line_start_stage({line_start_stage, line_entry}),
    .loop_request(loop_request),
    .loop_write(loop_write),
    .loop_class(loop_class),
    .loop_write_data(loop_write_data),
    .loop_ack(loop_ack),
    .loop_read_data(loop_read_data),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .flat(flat),
    .k(k),
    .train(train),
    .thresholds(thresholds)
  );

  wdet_class_loop #(
    .UPDATE_INTERVAL(UPDATE_INTERVAL)
  ) u_loop (
    .clk(pix_clk),
    .rst_n(rst_n),
    .mem_enable(mem_enable),
    .test_enable(scan_en),
    .lp_valid(valid_stage[LOOP_STAGE]),
    .lp_class(pixel_class),
    .lp_d0(d0),
    .lp_d1(d1),
    .lp_k(k),
    .lp_train(train),
    .score_valid(score_valid),
    .score(score),
    .score_flags(score_flags),
    .score_class(score_class),
    .cfg_req(loop_request),
    .cfg_write(loop_write),
    .cfg_class(loop_class),
    .cfg_wdata(loop_write_data),
    .cfg_ack(loop_ack),
    .cfg_rdata(loop_read_data)
  );

  wdet_compare u_compare (
    .clk(pix_clk),
    .rst_n(rst_n),
    .thresholds(thresholds),
    .select_region(region_stage[SCORE_STAGE-1]),
    .group(group_stage[SCORE_STAGE]),
    .line_tag(line_tag_stage[SCORE_STAGE]),
    .score_valid(score_valid),
    .score(score),
    .score_flags(score_flags),
    .score_class(score_class),
    .event_valid(event_valid),
    .event_score(event_score),
    .event_class(event_class),
    .event_region(event_region),
    .event_flags(event_flags),
    .event_group(event_group),
    .event_line_tag(event_line_tag)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
