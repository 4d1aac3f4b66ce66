`timescale 1ns/1ps

module tb_compare;

  localparam int CASES = 400;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [15:0][15:0] thresholds;
  logic [3:0]        select_region = '0;
  logic [9:0]        group = '0;
  logic [1:0]        line_tag = '0;
  logic              score_valid = 1'b0;
  logic [15:0]       score = '0;
  logic [3:0]        score_flags = '0;
  logic [7:0]        score_class = '0;
  logic              event_valid;
  logic [15:0]       event_score;
  logic [7:0]        event_class;
  logic [3:0]        event_region;
  logic [3:0]        event_flags;
  logic [9:0]        event_group;
  logic [1:0]        event_line_tag;

  logic              valid_case [CASES];
  logic [3:0]        region_case [CASES];
  logic [15:0]       score_case [CASES];
  logic [3:0]        flags_case [CASES];
  logic [7:0]        class_case [CASES];
  logic [9:0]        group_case [CASES];
  logic [1:0]        tag_case [CASES];
  int                passed = 0;
  int                failed = 0;
  int                events = 0;

  always #5 clk = !clk;

  wdet_compare dut (
    .clk(clk),
    .rst_n(rst_n),
    .thresholds(thresholds),
    .select_region(select_region),
    .group(group),
    .line_tag(line_tag),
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

  // scores at, just above and just below each region's threshold, and the extremes
  initial begin
    for (int region = 0; region < 16; region++) begin
      thresholds[region] = (region == 0) ? 16'h0000 : (region == 15) ? 16'hFFFF : 16'(region * 4000 + 7);
    end
    for (int index = 0; index < CASES; index++) begin
      valid_case[index] = (index % 7) != 3;
      region_case[index] = 4'($urandom);
      case (index % 5)
        0: score_case[index] = thresholds[region_case[index]];
        1: score_case[index] = thresholds[region_case[index]] + 16'd1;
        2: score_case[index] = thresholds[region_case[index]] - 16'd1;
        3: score_case[index] = 16'hFFFF;
        default: score_case[index] = 16'($urandom);
      endcase
      flags_case[index] = 4'($urandom);
      class_case[index] = 8'($urandom);
      group_case[index] = 10'($urandom);
      tag_case[index] = 2'($urandom);
    end
  end

  initial begin
    logic expected_valid;
    int   index;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < CASES + 3; cycle++) begin
      @(posedge clk);
      #1;
      index = cycle - 2;
      if (index >= 0 && index < CASES) begin
        expected_valid = valid_case[index] && score_case[index] > thresholds[region_case[index]];
        if (event_valid !== expected_valid) begin
          failed++;
          $error("case %0d: event_valid %b, expected %b", index, event_valid, expected_valid);
        end else if (expected_valid && {event_score, event_class, event_region, event_flags, event_group, event_line_tag} !==
                     {score_case[index], class_case[index], region_case[index], flags_case[index], group_case[index], tag_case[index]}) begin
          failed++;
          $error("case %0d: event fields differ", index);
        end else begin
          passed++;
        end
        events += int'(expected_valid);
      end
      if (cycle < CASES) begin
        select_region = region_case[cycle];
      end
      if (cycle >= 1 && cycle - 1 < CASES) begin
        score_valid = valid_case[cycle - 1];
        score = score_case[cycle - 1];
        score_flags = flags_case[cycle - 1];
        score_class = class_case[cycle - 1];
        group = group_case[cycle - 1];
        line_tag = tag_case[cycle - 1];
      end else begin
        score_valid = 1'b0;
      end
    end
    $display("compare: %0d events", events);
    $display("compare: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "compare check failed");
    end
    $finish;
  end

endmodule
