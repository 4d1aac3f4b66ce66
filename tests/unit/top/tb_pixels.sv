`timescale 1ns / 1ps

module tb_pixels;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [79:0]       test_pix = '0;
  logic              test_valid = 1'b0;
  logic              test_line_start = 1'b0;
  logic [79:0]       ref_pix = '0;
  logic              ref_valid = 1'b0;
  logic              ref_line_start = 1'b0;

  logic              line_start;
  logic              framing_error;
  logic [15:0]       line_number;
  logic              group_valid;
  logic              group_first;
  logic              group_last;
  logic [9:0]        group_index;
  logic [1:0]        group_tag;
  logic [1:0]        group_rows_valid;
  logic [79:0]       group_test;
  logic [79:0]       group_ref;

  logic              settings_write = 1'b0;
  logic [5:0]        settings_index = '0;
  logic [11:0]       settings_data = '0;
  logic [31:0]       settings_read_data;
  logic              enable_shadow;
  logic              enable_active;
  logic [15:0][11:0] bound_active;

  logic              in_valid;
  logic              in_line_start;
  logic [9:0]        in_group;
  logic [1:0]        in_line_tag;
  logic [1:0]        in_rows_valid;
  logic [3:0][9:0]   in_test0;
  logic [3:0][9:0]   in_test1;
  logic [3:0][9:0]   in_ref0;
  logic [3:0][9:0]   in_ref1;
  logic [3:0][3:0]   in_region;
  logic [3:0][7:0]   in_cur_left;
  logic [3:0][7:0]   in_cur_right;
  logic [3:0][15:0]  in_prev_left;
  logic [3:0][15:0]  in_prev_right;
  logic [3:0][15:0]  out_prev = '0;

  int errors = 0;
  int checked = 0;
  int seed = 1;
  int random_state;

  function automatic int unsigned random_number(int unsigned range);
    return int'($unsigned($random(random_state))) % range;
  endfunction

  always #3.7035 clk = !clk;

  wdet_input_capture u_capture (
    .clk(clk),
    .rst_n(rst_n),
    .test_pix(test_pix),
    .test_valid(test_valid),
    .test_line_start(test_line_start),
    .ref_pix(ref_pix),
    .ref_valid(ref_valid),
    .ref_line_start(ref_line_start),
    .enable_shadow(enable_shadow),
    .enable_active(enable_active),
    .line_start(line_start),
    .framing_error(framing_error),
    .line_number(line_number),
    .group_valid(group_valid),
    .group_first(group_first),
    .group_last(group_last),
    .group_index(group_index),
    .group_tag(group_tag),
    .group_rows_valid(group_rows_valid),
    .group_test(group_test),
    .group_ref(group_ref)
  );

  wdet_top_settings u_settings (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .write(settings_write),
    .index(settings_index),
    .write_data(settings_data),
    .read_data(settings_read_data),
    .line_start(line_start),
    .framing_error(framing_error),
    .fifo_write(1'b0),
    .fifo_drop(1'b0),
    .merge_drops(3'd0),
    .enable_shadow(enable_shadow),
    .enable_active(enable_active),
    .bound_active(bound_active)
  );

  wdet_distributor u_distributor (
    .clk(clk),
    .rst_n(rst_n),
    .group_valid(group_valid),
    .group_first(group_first),
    .group_last(group_last),
    .group_index(group_index),
    .group_tag(group_tag),
    .group_rows_valid(group_rows_valid),
    .group_test(group_test),
    .group_ref(group_ref),
    .bound_active(bound_active),
    .out_prev(out_prev),
    .in_valid(in_valid),
    .in_line_start(in_line_start),
    .in_group(in_group),
    .in_line_tag(in_line_tag),
    .in_rows_valid(in_rows_valid),
    .in_test0(in_test0),
    .in_test1(in_test1),
    .in_ref0(in_ref0),
    .in_ref1(in_ref1),
    .in_region(in_region),
    .in_cur_left(in_cur_left),
    .in_cur_right(in_cur_right),
    .in_prev_left(in_prev_left),
    .in_prev_right(in_prev_right)
  );

  // pixels of the lines sent, by line slot, column and channel
  logic [9:0] test_value [4][4096][2];
  logic [9:0] ref_value [4][4096][2];

  function automatic logic [7:0] intensity(int slot, int column);
    return 8'((11'(ref_value[slot][column][0]) + 11'(ref_value[slot][column][1])) >> 3);
  endfunction

  function automatic logic [15:0] prev_code(int slot, int column);
    return {2'(slot), 2'(slot), 12'(column)};
  endfunction

  // what the partitions must receive, in order
  typedef struct packed {
    logic [1:0]  slot;
    logic [9:0]  group;
    logic [1:0]  tag;
    logic [1:0]  rows;
    logic        next_sent;
    logic [15:0][11:0] bounds;
  } expected_t;

  expected_t expected [$];

  // settings as the partitions must see them
  logic [15:0][11:0] bound_shadow_model;
  logic [15:0][11:0] bound_active_model;
  logic              enable_shadow_model = 1'b0;
  logic              enable_active_model = 1'b0;
  logic [15:0]       line_model = 16'hFFFF;
  int                lines_seen_model = 0;
  int                current_rows = 0;
  int                framing_model = 0;
  int                lines_counted = 0;

  task automatic drive(input logic tv, input logic rv, input logic tls, input logic rls, input int slot, input int group);
    @(posedge clk);
    #1;
    test_valid <= tv;
    ref_valid <= rv;
    test_line_start <= tls;
    ref_line_start <= rls;
    for (int t = 0; t < 4; t++) begin
      for (int c = 0; c < 2; c++) begin
        for (int b = 0; b < 10; b++) begin
          test_pix[8 * b + 2 * t + c] <= test_value[slot][4 * group + t][c][b];
          ref_pix[8 * b + 2 * t + c] <= ref_value[slot][4 * group + t][c][b];
        end
      end
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) drive(1'b0, 1'b0, 1'b0, 1'b0, 0, 0);
  endtask

  task automatic fill(input int slot);
    for (int x = 0; x < 4096; x++) begin
      for (int c = 0; c < 2; c++) begin
        test_value[slot][x][c] = 10'(random_number(1024));
        ref_value[slot][x][c] = 10'(random_number(1024));
      end
    end
  endtask

  task automatic accept_start();
    if (enable_shadow_model && !enable_active_model) begin
      lines_seen_model = 0;
    end
    current_rows = lines_seen_model;
    lines_seen_model = lines_seen_model < 2 ? lines_seen_model + 1 : 2;
    enable_active_model = enable_shadow_model;
    bound_active_model = bound_shadow_model;
    line_model = line_model + 16'd1;
    lines_counted++;
  endtask

  // a line from first to last group; the groups up to scored_last are expected at the partitions,
  // and the last of them before a cut is the line's right edge
  task automatic send_line(input int slot, input int first, input int last, input logic start, input int scored_last);
    if (start) begin
      fill(slot);
    end
    for (int i = first; i <= last; i++) begin
      if (i == first && start) begin
        accept_start();
      end
      if (enable_active_model && i <= scored_last) begin
        expected.push_back('{slot: 2'(slot), group: 10'(i), tag: line_model[1:0],
                             rows: current_rows == 0 ? 2'b00 : current_rows == 1 ? 2'b01 : 2'b11,
                             next_sent: i < scored_last || i == 1023, bounds: bound_active_model});
      end
      drive(1'b1, 1'b1, start && i == first, start && i == first, slot, i);
    end
  endtask

  task automatic write_setting(input int index, input logic [11:0] data);
    drive(1'b0, 1'b0, 1'b0, 1'b0, 0, 0);
    settings_write <= 1'b1;
    settings_index <= 6'(index);
    settings_data <= data;
    drive(1'b0, 1'b0, 1'b0, 1'b0, 0, 0);
    settings_write <= 1'b0;
    if (index < 16) begin
      bound_shadow_model[index] = data;
    end else if (index == 16) begin
      enable_shadow_model = data[0];
    end
  endtask

  // partitions: own previous rows out at n + 4, neighbours' checked at n + 6
  logic [3:0]  history_valid [8];
  logic [1:0]  history_slot [8];
  logic [11:0] history_column [8][4];
  logic        history_next_sent [8];

  function automatic int region_of(logic [15:0][11:0] bounds, int column);
    int region;
    region = 0;
    for (int n = 0; n < 16; n++) begin
      if (int'(bounds[n]) <= column) begin
        region = n;
      end
    end
    return region;
  endfunction

  always @(posedge clk) begin
    expected_t e;
    int        column;
    int        left;
    int        right;
    for (int k = 7; k > 0; k--) begin
      history_valid[k] = history_valid[k - 1];
      history_slot[k] = history_slot[k - 1];
      history_column[k] = history_column[k - 1];
      history_next_sent[k] = history_next_sent[k - 1];
    end
    history_valid[0] = '0;
    if (in_valid) begin
      if (expected.size() == 0) begin
        $error("group %0d at the partitions, none expected", in_group);
        errors++;
      end else begin
        e = expected.pop_front();
        checked++;
        if (in_group != e.group || in_line_tag != e.tag || in_rows_valid != e.rows || in_line_start != (e.group == 0)) begin
          $error("group %0d tag %0d rows %b start %b, expected group %0d tag %0d rows %b", in_group, in_line_tag,
                 in_rows_valid, in_line_start, e.group, e.tag, e.rows);
          errors++;
        end
        history_valid[0] = 4'b1111;
        history_slot[0] = e.slot;
        history_next_sent[0] = e.next_sent;
        for (int t = 0; t < 4; t++) begin
          column = 4 * int'(e.group) + t;
          left = column == 0 ? 0 : column - 1;
          right = (column == 4095 || (t == 3 && !e.next_sent)) ? column : column + 1;
          history_column[0][t] = 12'(column);
          if (in_test0[t] != test_value[e.slot][column][0] || in_test1[t] != test_value[e.slot][column][1]
              || in_ref0[t] != ref_value[e.slot][column][0] || in_ref1[t] != ref_value[e.slot][column][1]) begin
            $error("column %0d: pixel data", column);
            errors++;
          end
          if (in_region[t] != 4'(region_of(e.bounds, column))) begin
            $error("column %0d: region %0d, expected %0d", column, in_region[t], region_of(e.bounds, column));
            errors++;
          end
          if (in_cur_left[t] != intensity(e.slot, left)) begin
            $error("column %0d: left intensity %0d, expected %0d", column, in_cur_left[t], intensity(e.slot, left));
            errors++;
          end
          if (in_cur_right[t] != intensity(e.slot, right)) begin
            $error("column %0d: right intensity %0d, expected %0d", column, in_cur_right[t], intensity(e.slot, right));
            errors++;
          end
        end
      end
    end
    for (int t = 0; t < 4; t++) begin
      out_prev[t] <= history_valid[3][t] ? prev_code(history_slot[3], history_column[3][t]) : 16'(random_number(65536));
    end
    if (history_valid[6] != 0) begin
      for (int t = 0; t < 4; t++) begin
        column = history_column[6][t];
        left = column == 0 ? 0 : column - 1;
        right = (column == 4095 || (t == 3 && !history_next_sent[6])) ? column : column + 1;
        if (in_prev_left[t] != prev_code(history_slot[6], left)) begin
          $error("column %0d: left rows 0x%04h, expected 0x%04h", column, in_prev_left[t], prev_code(history_slot[6], left));
          errors++;
        end
        if (in_prev_right[t] != prev_code(history_slot[6], right)) begin
          $error("column %0d: right rows 0x%04h, expected 0x%04h", column, in_prev_right[t], prev_code(history_slot[6], right));
          errors++;
        end
      end
    end
  end

  task automatic expect_counter(input int index, input int value, input string name);
    @(posedge clk);
    #1;
    settings_index <= 6'(index);
    @(posedge clk);
    if (settings_read_data != 32'(value)) begin
      $error("%s is %0d, expected %0d", name, settings_read_data, value);
      errors++;
    end
  endtask

  initial begin
    #20ms;
    $error("watchdog");
    $display("UNIT FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = seed;
    for (int k = 0; k < 8; k++) begin
      history_valid[k] = '0;
    end
    for (int n = 0; n < 16; n++) begin
      bound_shadow_model[n] = 12'(256 * n);
    end
    bound_active_model = bound_shadow_model;
    repeat (5) @(posedge clk);
    #1;
    rst_n <= 1'b1;
    idle(5);

    // not scored while the enable is 0, then rows fill in after it rises
    send_line(0, 0, 1023, 1'b1, 1023);
    idle(14);
    write_setting(16, 12'd1);
    for (int n = 0; n < 16; n++) begin
      write_setting(n, 12'(random_number(4096)));
    end
    write_setting(3, 12'd0);
    write_setting(9, 12'd4095);
    send_line(1, 0, 1023, 1'b1, 1023);
    idle(14);
    send_line(2, 0, 1023, 1'b1, 1023);
    write_setting(5, 12'd17);
    write_setting(6, 12'd17);
    idle(15);
    send_line(3, 0, 1023, 1'b1, 1023);
    send_line(0, 0, 1023, 1'b1, 1023);

    // valid falls in mid-line; the rest of that line is dropped without further counts
    send_line(1, 0, 499, 1'b1, 499);
    idle(1);
    framing_model++;
    send_line(1, 501, 1023, 1'b0, -1);
    idle(20);

    // a line start before group 1,023 ends the line and opens one that is scored
    send_line(2, 0, 299, 1'b1, 299);
    framing_model++;
    send_line(3, 0, 1023, 1'b1, 1023);
    idle(14);
    send_line(0, 0, 1023, 1'b1, 1023);

    // valid inputs that differ, three cycles
    send_line(1, 0, 99, 1'b1, 99);
    drive(1'b1, 1'b0, 1'b0, 1'b0, 1, 100);
    drive(1'b0, 1'b1, 1'b0, 1'b0, 1, 101);
    drive(1'b1, 1'b0, 1'b0, 1'b0, 1, 102);
    framing_model += 3;
    send_line(1, 103, 1023, 1'b0, -1);
    idle(14);

    // groups outside a line are counted one by one
    send_line(2, 0, 1023, 1'b1, 1023);
    send_line(3, 0, 4, 1'b0, -1);
    framing_model += 5;
    idle(14);

    // line starts that differ at group 0
    drive(1'b1, 1'b1, 1'b1, 1'b0, 0, 0);
    framing_model++;
    idle(20);

    // enable cleared: takes effect at the next line start
    send_line(0, 0, 1023, 1'b1, 1023);
    write_setting(16, 12'd0);
    send_line(1, 0, 1023, 1'b1, 1023);
    idle(14);
    write_setting(16, 12'd1);
    send_line(2, 0, 1023, 1'b1, 1023);
    idle(14);
    send_line(3, 0, 1023, 1'b1, 1023);
    idle(30);

    if (expected.size() != 0) begin
      $error("%0d groups never reached the partitions", expected.size());
      errors++;
    end
    expect_counter(35, framing_model, "FRAMING");
    expect_counter(36, lines_counted, "LINES");
    $display("%0d groups checked, %0d framing errors, %0d lines", checked, framing_model, lines_counted);
    $display("%0d errors", errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
