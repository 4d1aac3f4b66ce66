module wdet_input_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [79:0] test_pix,
  input  logic        test_valid,
  input  logic        test_line_start,
  input  logic [79:0] ref_pix,
  input  logic        ref_valid,
  input  logic        ref_line_start,
  input  logic        enable_shadow,
  input  logic        enable_active,
  output logic        line_start,
  output logic        framing_error,
  output logic [15:0] line_number,
  output logic        group_valid,
  output logic        group_first,
  output logic        group_last,
  output logic [9:0]  group_index,
  output logic [1:0]  group_tag,
  output logic [1:0]  group_rows_valid,
  output logic [79:0] group_test,
  output logic [79:0] group_ref
);

  logic [79:0] test_pin;
  logic [79:0] ref_pin;
  logic        test_valid_pin;
  logic        test_start_pin;
  logic        ref_valid_pin;
  logic        ref_start_pin;
  logic        both_valid;
  logic        plain_group;
  logic        valid_mismatch;
  logic        start_mismatch;
  logic        in_line;
  logic        aborted;
  logic [9:0]  group_count;
  logic [9:0]  next_index;
  logic        line_done;
  logic [1:0]  lines_seen;
  logic [1:0]  line_rows;
  logic        enable_rise;
  logic [1:0]  start_rows;
  logic [1:0]  start_rows_valid;
  logic [15:0] start_number;
  logic        forward;

  // pin registers
  always_ff @(posedge clk) begin
    test_pin <= test_pix;
    ref_pin <= ref_pix;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_valid_pin <= 1'b0;
      test_start_pin <= 1'b0;
      ref_valid_pin <= 1'b0;
      ref_start_pin <= 1'b0;
    end else begin
      test_valid_pin <= test_valid;
      test_start_pin <= test_line_start;
      ref_valid_pin <= ref_valid;
      ref_start_pin <= ref_line_start;
    end
  end

  // framing checks
  assign both_valid = test_valid_pin & ref_valid_pin;
  assign line_start = both_valid & test_start_pin & ref_start_pin;
  assign plain_group = both_valid & !test_start_pin & !ref_start_pin;
  assign valid_mismatch = test_valid_pin ^ ref_valid_pin;
  assign start_mismatch = both_valid & (test_start_pin ^ ref_start_pin);

  assign framing_error = valid_mismatch
                       | start_mismatch
                       | (in_line & !test_valid_pin & !ref_valid_pin)
                       | (in_line & line_start)
                       | (!in_line & !aborted & plain_group);

  assign next_index = group_count + 10'd1;
  assign line_done = next_index == 10'd1023;

  // a line start inside an unfinished line ends it with an error and opens a new one;
  // after a broken line, further groups are dropped without counts until a line start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_line <= 1'b0;
      aborted <= 1'b0;
      group_count <= '0;
    end else if (line_start) begin
      in_line <= 1'b1;
      aborted <= 1'b0;
      group_count <= '0;
    end else if (in_line) begin
      in_line <= plain_group & !line_done;
      aborted <= !plain_group;
      group_count <= next_index;
    end
  end

  // line number and missing rows
  assign enable_rise = enable_shadow & !enable_active;
  assign start_rows = enable_rise ? 2'd0 : lines_seen;
  assign start_rows_valid = {start_rows[1], start_rows != 2'd0};
  assign start_number = line_number + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_number <= 16'hFFFF;
      lines_seen <= 2'd0;
      line_rows <= 2'd0;
    end else if (line_start) begin
      line_number <= start_number;
      lines_seen <= (start_rows == 2'd2) ? 2'd2 : start_rows + 2'd1;
      line_rows <= start_rows_valid;
    end
  end

  // group register
  assign forward = line_start ? enable_shadow : in_line & plain_group & enable_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_first <= 1'b0;
      group_last <= 1'b0;
      group_index <= '0;
      group_tag <= '0;
      group_rows_valid <= '0;
    end else begin
      group_valid <= forward;
      group_first <= line_start;
      group_last <= !line_start & line_done;
      group_index <= line_start ? 10'd0 : next_index;
      group_tag <= line_start ? start_number[1:0] : line_number[1:0];
      group_rows_valid <= line_start ? start_rows_valid : line_rows;
    end
  end

  always_ff @(posedge clk) begin
    group_test <= test_pin;
    group_ref <= ref_pin;
  end

endmodule
