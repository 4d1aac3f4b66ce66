`timescale 1ns/1ps

module tb_tap_config;

  localparam int ACCESSES = 600;

  typedef struct packed {
    logic [15:0][15:0] thresh;
    logic [3:0]        k;
    logic [15:0]       train;
    logic [7:0]        flat;
  } settings_t;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              request = 1'b0;
  logic              write = 1'b0;
  logic [8:0]        address = '0;
  logic [63:0]       write_data = '0;
  logic [15:1]       start_stage = '0;
  logic              start_next = 1'b0;
  logic              loop_request;
  logic              loop_write;
  logic [7:0]        loop_class;
  logic [63:0]       loop_write_data;
  logic              loop_ack = 1'b0;
  logic [63:0]       loop_read_data = '0;
  logic              cfg_ack;
  logic [63:0]       cfg_rdata;
  logic [7:0]        flat;
  logic [3:0]        k;
  logic [15:0]       train;
  logic [15:0][15:0] thresholds;

  settings_t         shadow;
  settings_t         line_settings [$];
  int                flat_line = -1;
  int                loop_line = -1;
  int                thresh_line = -1;
  int                lines = 0;
  int                passed = 0;
  int                failed = 0;
  int                worst_setting_ack = 0;
  int                crowded_writes = 0;
  int                close_starts = 0;
  int                last_start = -100;
  int                cycle = 0;

  always #5 clk = !clk;

  wdet_tap_config dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .request(request),
    .write(write),
    .address(address),
    .write_data(write_data),
    .line_start_stage(start_stage[14:1]),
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

  function automatic settings_t reset_settings();
    settings_t value;
    for (int index = 0; index < 16; index++) begin
      value.thresh[index] = 16'hFFFF;
    end
    value.k = 4'd4;
    value.train = 16'h00C0;
    value.flat = 8'h08;
    return value;
  endfunction

  function automatic logic [15:0] setting_of(input settings_t value, input logic [4:0] index);
    if (index < 16) begin
      return value.thresh[index[3:0]];
    end
    case (index)
      5'd16: return {12'd0, value.k};
      5'd17: return value.train;
      5'd18: return {8'd0, value.flat};
      default: return 16'd0;
    endcase
  endfunction

  task automatic check(input logic condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s at %0t", message, $time);
    end
  endtask

  // line starts at stage 1, half of them closer than 14 cycles as after short lines
  initial begin
    int spacing;
    @(posedge rst_n);
    forever begin
      spacing = $urandom_range(0, 1) ? $urandom_range(1, 13) : $urandom_range(14, 60);
      repeat (spacing - 1) begin
        @(posedge clk);
        #2;
        start_next = 1'b0;
      end
      @(posedge clk);
      #2;
      start_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    start_stage <= {start_stage[14:1], start_next};
    cycle <= cycle + 1;
  end

  // stand-in for the class loop's configuration answer
  initial begin
    forever begin
      @(posedge clk);
      #2;
      loop_ack = 1'b0;
      if (loop_request) begin
        repeat ($urandom_range(0, 18)) @(posedge clk);
        #2;
        loop_ack = 1'b1;
        loop_read_data = loop_write ? 64'd0 : {loop_class, 56'h0123456789ABCD};
      end
    end
  end

  // A write is taken by the line start at stage 1 in its request's cycle and by every later one. The
  // request is driven after this check in its cycle, so a line is recorded as it reaches stage 2.
  always @(posedge clk) begin
    #1;
    if (rst_n) begin
      if (start_stage[2]) begin
        line_settings.push_back(shadow);
        lines++;
        close_starts += int'(cycle - last_start < 14);
        last_start = cycle;
      end
      if (start_stage[8]) begin
        flat_line++;
      end
      if (start_stage[9]) begin
        loop_line++;
      end
      if (start_stage[15]) begin
        thresh_line++;
      end
      check(flat === ((flat_line < 0) ? 8'h08 : line_settings[flat_line].flat), "flat in effect");
      check(k === ((loop_line < 0) ? 4'd4 : line_settings[loop_line].k), "k in effect");
      check(train === ((loop_line < 0) ? 16'h00C0 : line_settings[loop_line].train), "train in effect");
      check(thresholds === ((thresh_line < 0) ? reset_settings().thresh : line_settings[thresh_line].thresh), "thresholds in effect");
    end
  end

  // answer time at the partition's pins, a cycle more than here
  function automatic int answer_cycles(input logic is_write, input logic [4:0] index);
    if (!is_write) return 2;
    if (index < 16) return 14;
    if (index == 5'd16 || index == 5'd17) return 8;
    return 7;
  endfunction

  task automatic access(input logic is_write, input logic [8:0] target, input logic [63:0] data);
    int cycles;
    bit crowded;
    @(posedge clk);
    #2;
    request = 1'b1;
    write = is_write;
    address = target;
    write_data = data;
    crowded = |start_stage[13:1];
    if (is_write && target[8]) begin
      if (target[4:0] < 16) begin
        shadow.thresh[target[3:0]] = data[15:0];
      end else if (target[4:0] == 5'd16) begin
        shadow.k = data[3:0];
      end else if (target[4:0] == 5'd17) begin
        shadow.train = data[15:0];
      end else if (target[4:0] == 5'd18) begin
        shadow.flat = data[7:0];
      end
    end
    cycles = 0;
    forever begin
      @(posedge clk);
      cycles++;
      #1;
      request = 1'b0;
      if (cfg_ack || cycles > 40) begin
        break;
      end
    end
    check(cfg_ack === 1'b1, "answer within 40 cycles");
    @(posedge clk);
    #1;
    check(cfg_ack === 1'b0, "one-cycle answer");
    // the request reaches this unit a cycle after the partition's pin
    if (target[8]) begin
      crowded_writes += int'(is_write && crowded);
      worst_setting_ack = (cycles + 1 > worst_setting_ack) ? cycles + 1 : worst_setting_ack;
      check(cycles + 1 == answer_cycles(is_write, target[4:0]), "setting answered at its fixed time");
    end
  endtask

  initial begin
    logic [8:0]  target;
    logic [63:0] data;
    logic [63:0] answer;
    shadow = reset_settings();
    repeat (3) @(posedge clk);
    #2;
    rst_n = 1'b1;
    for (int index = 0; index < ACCESSES; index++) begin
      target = {1'b1, 3'b000, 5'($urandom_range(0, 18))};
      data = {$urandom, $urandom};
      case ($urandom_range(0, 9))
        0, 1, 2, 3, 4: begin
          access(1'b1, target, data);
        end
        5, 6, 7: begin
          fork
            access(1'b0, target, 64'd0);
            begin
              @(posedge cfg_ack);
              #1;
              answer = cfg_rdata;
            end
          join
          check(answer === {48'd0, setting_of(shadow, target[4:0])}, "setting read returns the value last written");
        end
        default: begin
          target = {1'b0, 8'($urandom)};
          fork
            access(data[0], target, data);
            begin
              @(posedge cfg_ack);
              #1;
              answer = cfg_rdata;
            end
          join
          check(data[0] || answer === {target[7:0], 56'h0123456789ABCD}, "class entry read passed through");
        end
      endcase
      repeat ($urandom_range(0, 6)) @(posedge clk);
    end
    repeat (20) @(posedge clk);
    $display("tap_config: %0d lines, %0d closer than 14 cycles, %0d writes met a line start, slowest setting answer %0d cycles",
             lines, close_starts, crowded_writes, worst_setting_ack);
    $display("tap_config: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || crowded_writes == 0 || close_starts == 0) begin
      $fatal(1, "tap config check failed");
    end
    $finish;
  end

endmodule
