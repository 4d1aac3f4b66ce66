`timescale 1ns/1ps

module tb_line_store;

  localparam int GROUPS = 1024;
  localparam int LINES = 32;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        mem_enable = 1'b0;
  logic        pin_valid = 1'b0;
  logic [9:0]  pin_group = '0;
  logic [1:0]  pin_tag = '0;
  logic [1:0]  pin_rows = '0;
  logic [9:0]  pin_ref0 = '0;
  logic [9:0]  pin_ref1 = '0;
  logic        stage1_valid;
  logic [9:0]  stage1_group;
  logic [1:0]  stage1_tag;
  logic [1:0]  stage1_rows;
  logic [9:0]  stage1_ref0;
  logic [9:0]  stage1_ref1;
  logic        stage2_valid;
  logic [9:0]  stage2_group;
  logic [1:0]  stage2_tag;
  logic [1:0]  stage2_rows;
  logic        stage3_valid;
  logic [9:0]  stage3_group;
  logic [1:0]  stage3_tag;
  logic [1:0]  stage3_rows;
  logic [7:0]  stage3_intensity;
  logic [15:0] out_prev;

  // line plan: gap before the line, groups sent, whether the rows count restarts.
  // lines that end early are followed at once, after one or two idle cycles, or after a long gap
  int          gap [LINES] = '{20, 14, 15, 14, 14, 0, 14, 0, 1, 14, 0, 2, 0, 1, 0, 15,
                               14, 0, 1, 0, 2, 0, 0, 1, 0, 14, 100, 14, 0, 14, 30, 14};
  int          length [LINES] = '{1024, 1024, 1024, 1024, 5, 1024, 4, 3, 1024, 5, 2, 1024, 1, 6, 7, 1024,
                                  517, 1024, 8, 9, 4, 5, 1024, 2, 1024, 1024, 1024, 4, 1024, 1024, 1024, 1024};
  logic        restart [LINES] = '{1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0,
                                   0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0};

  // what each bank holds for every column, and whether it was written
  logic [7:0]  bank_value [2][GROUPS];
  logic        bank_known [2][GROUPS];
  logic [7:0]  image [LINES][GROUPS];
  logic [15:0] expected [$];
  logic [15:0] known [$];
  logic        checking [$];
  int          passed = 0;
  int          failed = 0;
  int          skipped = 0;

  always #5 clk = !clk;

  wdet_line_store dut (
    .clk(clk),
    .rst_n(rst_n),
    .mem_enable(mem_enable),
    .test_enable(1'b0),
    .stage1_valid(stage1_valid),
    .stage1_group(stage1_group),
    .stage1_ref0(stage1_ref0),
    .stage1_ref1(stage1_ref1),
    .stage2_valid(stage2_valid),
    .stage2_group(stage2_group),
    .stage2_parity(stage2_tag[0]),
    .stage3_valid(stage3_valid),
    .stage3_lane(stage3_group[1:0]),
    .stage3_parity(stage3_tag[0]),
    .stage3_rows_valid(stage3_rows),
    .stage3_intensity(stage3_intensity),
    .out_prev(out_prev)
  );

  // the partition's pin registers and side pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= pin_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_group <= pin_group;
    stage1_tag <= pin_tag;
    stage1_rows <= pin_rows;
    stage1_ref0 <= pin_ref0;
    stage1_ref1 <= pin_ref1;
    stage2_group <= stage1_group;
    stage2_tag <= stage1_tag;
    stage2_rows <= stage1_rows;
    stage3_group <= stage2_group;
    stage3_tag <= stage2_tag;
    stage3_rows <= stage2_rows;
  end

  // out_prev of the pixel at the pins four cycles earlier
  always @(posedge clk) begin
    #1;
    if (checking.size() == 4) begin
      if (checking[0]) begin
        if ((out_prev & known[0]) === (expected[0] & known[0])) begin
          passed++;
        end else begin
          failed++;
          $error("out_prev %04x, expected %04x (mask %04x) at %0t", out_prev, expected[0], known[0], $time);
        end
        if (known[0] != 16'hFFFF) begin
          skipped++;
        end
      end
      void'(checking.pop_front());
      void'(expected.pop_front());
      void'(known.pop_front());
    end
  end

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #2;
      pin_valid = 1'b0;
      pin_group = 10'($urandom);
      pin_ref0 = 10'($urandom);
      pin_ref1 = 10'($urandom);
      checking.push_back(1'b0);
      expected.push_back('0);
      known.push_back('0);
    end
  endtask

  task automatic send_line(input int line, input logic [1:0] rows);
    logic [9:0]  ref0;
    logic [9:0]  ref1;
    logic [7:0]  above;
    logic [7:0]  second;
    logic [15:0] mask;
    for (int group = 0; group < length[line]; group++) begin
      @(posedge clk);
      #2;
      ref0 = 10'($urandom);
      ref1 = 10'($urandom);
      image[line][group] = 8'((11'(ref0) + 11'(ref1)) >> 3);
      mask = 16'hFFFF;
      above = image[line][group];
      second = image[line][group];
      if (rows[0]) begin
        above = bank_value[(line - 1) % 2][group];
        if (!bank_known[(line - 1) % 2][group]) begin
          mask[7:0] = 8'h00;
        end
      end
      if (rows[1]) begin
        second = bank_value[line % 2][group];
        if (!bank_known[line % 2][group]) begin
          mask[15:8] = 8'h00;
        end
      end
      pin_valid = 1'b1;
      pin_group = 10'(group);
      pin_tag = 2'(line);
      pin_rows = rows;
      pin_ref0 = ref0;
      pin_ref1 = ref1;
      checking.push_back(1'b1);
      expected.push_back({second, above});
      known.push_back(mask);
    end
  endtask

  initial begin
    int lines_since_restart;
    logic [1:0] rows;
    for (int bank = 0; bank < 2; bank++) begin
      for (int group = 0; group < GROUPS; group++) begin
        bank_known[bank][group] = 1'b0;
      end
    end
    repeat (4) @(posedge clk);
    mem_enable = 1'b1;
    #2;
    rst_n = 1'b1;
    lines_since_restart = 0;
    for (int line = 0; line < LINES; line++) begin
      if (restart[line]) begin
        lines_since_restart = 0;
      end
      rows = (lines_since_restart == 0) ? 2'b00 : (lines_since_restart == 1) ? 2'b01 : 2'b11;
      idle(gap[line]);
      send_line(line, rows);
      for (int group = 0; group < length[line]; group++) begin
        bank_value[line % 2][group] = image[line][group];
        bank_known[line % 2][group] = 1'b1;
      end
      lines_since_restart++;
    end
    idle(10);
    $display("line_store: %0d checks left out bytes never written", skipped);
    $display("line_store: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed < 17000) begin
      $fatal(1, "line store check failed");
    end
    $finish;
  end

endmodule
