`timescale 1ns/1ps

module tb_tap;

  localparam int LATENCY = 17;
  localparam int GROUPS = 1024;
  localparam int LINES = 7;
  localparam int RESET_LINE = 4;
  localparam int RESET_GROUP = 300;
  localparam int CYCLES = 16000;
  localparam int NONE = -1;

  logic        clk = 1'b0;
  logic        pix_rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_line_start = 1'b0;
  logic [9:0]  in_test0 = '0;
  logic [9:0]  in_test1 = '0;
  logic [9:0]  in_ref0 = '0;
  logic [9:0]  in_ref1 = '0;
  logic [3:0]  in_region = '0;
  logic [9:0]  in_group = '0;
  logic [1:0]  in_line_tag = '0;
  logic [1:0]  in_rows_valid = '0;
  logic [7:0]  in_cur_left = '0;
  logic [7:0]  in_cur_right = '0;
  logic [15:0] out_prev;
  logic [15:0] in_prev_left = '0;
  logic [15:0] in_prev_right = '0;
  logic        event_valid;
  logic [15:0] event_score;
  logic [7:0]  event_class;
  logic [3:0]  event_region;
  logic [3:0]  event_flags;
  logic [9:0]  event_group;
  logic [1:0]  event_line_tag;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [8:0]  cfg_addr = '0;
  logic [63:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [63:0] cfg_rdata;
  logic        scan_mode = 1'b0;
  logic [3:0]  scan_out;

  // image of the own column and both neighbours, and the pixels' other fields
  logic [7:0]  own [LINES][GROUPS];
  logic [7:0]  left [LINES][GROUPS];
  logic [7:0]  right [LINES][GROUPS];
  logic [9:0]  ref0 [LINES][GROUPS];
  logic [9:0]  ref1 [LINES][GROUPS];
  logic [9:0]  test0 [LINES][GROUPS];
  logic [9:0]  test1 [LINES][GROUPS];
  logic [1:0]  rows [LINES];
  logic [1:0]  tag [LINES];
  int          start_cycle [LINES];
  int          pixel_line [CYCLES];
  int          pixel_group [CYCLES];

  // settings in effect for each line
  logic [15:0] thresh [LINES][16];
  logic [7:0]  flat [LINES];
  logic [3:0]  k [LINES];

  int          cycle = 0;
  int          passed = 0;
  int          failed = 0;
  int          events = 0;
  int          reset_cycle = CYCLES;
  int          slowest_ack = 0;

  always #5 clk = !clk;

  wdet_tap dut (
    .pix_clk(clk),
    .pix_rst_n(pix_rst_n),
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
    .out_prev(out_prev),
    .in_prev_left(in_prev_left),
    .in_prev_right(in_prev_right),
    .event_valid(event_valid),
    .event_score(event_score),
    .event_class(event_class),
    .event_region(event_region),
    .event_flags(event_flags),
    .event_group(event_group),
    .event_line_tag(event_line_tag),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  task automatic check(input logic condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [7:0] above(input int line, input int group, input int distance, input int column);
    if (!rows[line][distance - 1]) begin
      distance = 0;
    end
    case (column)
      0: return left[line - distance][group];
      1: return own[line - distance][group];
      default: return right[line - distance][group];
    endcase
  endfunction

  function automatic logic [15:0] prev_of(input int line, input int group, input int column);
    return {above(line, group, 2, column), above(line, group, 1, column)};
  endfunction

  function automatic logic differs(input logic [7:0] first, input logic [7:0] second, input logic [7:0] bound);
    int distance;
    distance = int'(first) - int'(second);
    return (distance < 0 ? -distance : distance) > int'(bound);
  endfunction

  function automatic logic [7:0] class_of(input int line, input int group);
    logic [3:0] pattern;
    pattern[0] = differs(above(line, group, 1, 0), above(line, group, 1, 2), flat[line]);
    pattern[1] = differs(above(line, group, 2, 1), own[line][group], flat[line]);
    pattern[2] = differs(above(line, group, 2, 0), right[line][group], flat[line]);
    pattern[3] = differs(above(line, group, 2, 2), left[line][group], flat[line]);
    return {own[line][group][7:4], pattern};
  endfunction

  function automatic int raw_score(input int line, input int group);
    int d0;
    int d1;
    d0 = int'(test0[line][group]) - int'(ref0[line][group]);
    d1 = int'(test1[line][group]) - int'(ref1[line][group]);
    return 16 * (d0 * d0 + d1 * d1);
  endfunction

  function automatic logic [3:0] region_of(input int group);
    return 4'(group / 64);
  endfunction

  // image, line plan and settings
  initial begin
    int position;
    int d0;
    int d1;
    for (int line = 0; line < LINES; line++) begin
      for (int group = 0; group < GROUPS; group++) begin
        ref0[line][group] = 10'($urandom);
        ref1[line][group] = 10'($urandom);
        own[line][group] = 8'((11'(ref0[line][group]) + 11'(ref1[line][group])) >> 3);
        left[line][group] = (group % 97 < 40) ? own[line][group] + 8'($urandom_range(0, 12)) : 8'($urandom);
        right[line][group] = (group % 89 < 40) ? own[line][group] - 8'($urandom_range(0, 12)) : 8'($urandom);
        d0 = (group % 13 == 0) ? $urandom_range(0, 200) - 100 : $urandom_range(0, 30) - 15;
        d1 = (group % 17 == 0) ? $urandom_range(0, 200) - 100 : $urandom_range(0, 30) - 15;
        test0[line][group] = 10'(int'(ref0[line][group]) + d0);
        test1[line][group] = 10'(int'(ref1[line][group]) + d1);
        if (int'(ref0[line][group]) + d0 < 0 || int'(ref0[line][group]) + d0 > 1023) begin
          test0[line][group] = ref0[line][group];
        end
        if (int'(ref1[line][group]) + d1 < 0 || int'(ref1[line][group]) + d1 > 1023) begin
          test1[line][group] = ref1[line][group];
        end
      end
    end
    for (int index = 0; index < CYCLES; index++) begin
      pixel_line[index] = NONE;
      pixel_group[index] = NONE;
    end
    position = 3200;
    for (int line = 0; line < LINES; line++) begin
      rows[line] = (line == 0 || line == RESET_LINE + 1) ? 2'b00 : (line == 1 || line == RESET_LINE + 2) ? 2'b01 : 2'b11;
      tag[line] = 2'((line > RESET_LINE) ? line - RESET_LINE - 1 : line);
      if (line == RESET_LINE + 1) begin
        position += 600;
      end
      start_cycle[line] = position;
      for (int group = 0; group < ((line == RESET_LINE) ? RESET_GROUP + 10 : GROUPS); group++) begin
        pixel_line[position + group] = line;
        pixel_group[position + group] = group;
      end
      position += GROUPS + 14 + (line % 2);
    end
    for (int line = 0; line < LINES; line++) begin
      for (int region = 0; region < 16; region++) begin
        thresh[line][region] = 16'(200 + 300 * region);
      end
      flat[line] = 8'd6;
      k[line] = 4'd5;
      if (line >= 2) begin
        thresh[line][3] = 16'd0;
        flat[line] = 8'd20;
        k[line] = 4'd7;
      end
    end
  end

  // pins, one cycle at a time
  initial begin
    int line;
    int group;
    int source;
    logic expected_event;
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clk);
      #1;
      source = cycle - 4;
      if (source >= 0 && pixel_line[source] != NONE && source < reset_cycle - 1) begin
        check(out_prev === prev_of(pixel_line[source], pixel_group[source], 1), "out_prev");
      end
      source = cycle - LATENCY;
      expected_event = 1'b0;
      if (source >= 0 && pixel_line[source] != NONE && !(cycle >= reset_cycle + 3 && source < reset_cycle + 20)) begin
        line = pixel_line[source];
        group = pixel_group[source];
        expected_event = raw_score(line, group) > int'(thresh[line][region_of(group)]);
        if (expected_event) begin
          events++;
          check(event_valid === 1'b1, "event expected");
          check(event_score === ((raw_score(line, group) > 65535) ? 16'hFFFF : 16'(raw_score(line, group))), "event score");
          check(event_class === class_of(line, group), "event class");
          check(event_region === region_of(group) && event_group === 10'(group) && event_line_tag === tag[line], "event place");
          check(event_flags[3:1] === {raw_score(line, group) > 65535, 2'b00}, "event flags");
        end
      end
      if (!expected_event && cycle >= 4) begin
        check(event_valid === 1'b0, "no event expected");
      end
      source = cycle - (LATENCY - 8);
      if (source >= 0 && pixel_line[source] != NONE && !(cycle >= reset_cycle + 3 && source < reset_cycle + 20)) begin
        check(dut.k === k[pixel_line[source]], "k at the class loop");
      end
      if (cycle >= reset_cycle && cycle < reset_cycle + 24) begin
        check(dut.mem_enable === (cycle < reset_cycle + 1 || cycle >= reset_cycle + 20), "memory enables off first and on last");
        check(dut.rst_n === (cycle < reset_cycle + 3 || cycle >= reset_cycle + 18), "logic reset inside the memory enables");
      end
      #1;
      if (cycle == start_cycle[RESET_LINE] + RESET_GROUP) begin
        pix_rst_n = 1'b0;
        reset_cycle = cycle;
      end
      if (cycle == reset_cycle + 16) begin
        pix_rst_n = 1'b1;
      end
      line = pixel_line[cycle];
      in_valid = line != NONE;
      if (line != NONE) begin
        group = pixel_group[cycle];
        in_line_start = group == 0;
        in_test0 = test0[line][group];
        in_test1 = test1[line][group];
        in_ref0 = ref0[line][group];
        in_ref1 = ref1[line][group];
        in_region = region_of(group);
        in_group = 10'(group);
        in_line_tag = tag[line];
        in_rows_valid = rows[line];
        in_cur_left = left[line][group];
        in_cur_right = right[line][group];
      end else begin
        in_line_start = 1'b0;
        in_group = 10'($urandom);
        in_ref0 = 10'($urandom);
      end
      source = cycle - 6;
      if (source >= 0 && pixel_line[source] != NONE) begin
        in_prev_left = prev_of(pixel_line[source], pixel_group[source], 0);
        in_prev_right = prev_of(pixel_line[source], pixel_group[source], 2);
      end else begin
        in_prev_left = 16'($urandom);
        in_prev_right = 16'($urandom);
      end
    end
    $display("tap: %0d events, slowest configuration answer %0d cycles", events, slowest_ack);
    $display("tap: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || events < 1000) begin
      $fatal(1, "tap check failed");
    end
    $finish;
  end

  task automatic access(input logic is_write, input logic [8:0] address, input logic [63:0] data, output logic [63:0] answer);
    int waited;
    @(posedge clk);
    #2;
    cfg_req = 1'b1;
    cfg_write = is_write;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    forever begin
      @(posedge clk);
      waited++;
      #1;
      cfg_req = 1'b0;
      if (cfg_ack || waited > 40) begin
        break;
      end
    end
    answer = cfg_rdata;
    check(cfg_ack === 1'b1 && waited <= 24, "configuration answer within 24 cycles");
    slowest_ack = (waited > slowest_ack) ? waited : slowest_ack;
  endtask

  task automatic write_settings(input int line);
    logic [63:0] answer;
    for (int region = 0; region < 16; region++) begin
      access(1'b1, 9'h100 + 9'(region), 64'(thresh[line][region]), answer);
    end
    access(1'b1, 9'h110, 64'(k[line]), answer);
    access(1'b1, 9'h111, 64'd0, answer);
    access(1'b1, 9'h112, 64'(flat[line]), answer);
  endtask

  // reset, class table, settings, and a reset in mid-line
  initial begin
    logic [63:0] answer;
    repeat (20) @(posedge clk);
    #2;
    pix_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    for (int entry = 0; entry < 256; entry++) begin
      access(1'b1, 9'(entry), {16'd0, 16'd4096, 16'd0, 16'd4096}, answer);
    end
    access(1'b0, 9'h05A, 64'd0, answer);
    check(answer === {16'd0, 16'd4096, 16'd0, 16'd4096}, "class entry read back");
    write_settings(0);
    access(1'b0, 9'h112, 64'd0, answer);
    check(answer === 64'(flat[0]), "setting read back");
    wait (cycle == start_cycle[1] + 500);
    write_settings(2);

    wait (cycle == reset_cycle + 20);
    access(1'b0, 9'h103, 64'd0, answer);
    check(answer === 64'hFFFF, "threshold back at its reset value");
    access(1'b0, 9'h111, 64'd0, answer);
    check(answer === 64'h00C0, "training threshold back at its reset value");
    write_settings(RESET_LINE + 1);

    wait (cycle == CYCLES - 40);
    scan_mode = 1'b1;
    #1;
    check(dut.rst_n === 1'b1, "scan mode takes the pin");
    pix_rst_n = 1'b0;
    #1;
    check(dut.rst_n === 1'b0 && dut.mem_enable === 1'b0, "scan mode reset acts at once");
  end

endmodule
