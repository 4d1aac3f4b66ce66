`timescale 1ns/1ps

module tb_classifier;

  localparam int HAND_CASES = 11;
  localparam int RANDOM_CASES = 500;
  localparam int CASES = HAND_CASES + RANDOM_CASES;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [7:0]  stage1_left;
  logic [7:0]  stage1_right;
  logic [7:0]  stage3_centre;
  logic [7:0]  stage4_above;
  logic [15:0] stage7_prev_left;
  logic [15:0] stage7_prev_right;
  logic [7:0]  flat;
  logic [7:0]  pixel_class;

  logic [7:0]  window [CASES][3][3];
  logic [7:0]  limit [CASES];
  logic [7:0]  expected [CASES];
  int          passed = 0;
  int          failed = 0;

  always #5 clk = !clk;

  wdet_classifier dut (
    .clk(clk),
    .rst_n(rst_n),
    .stage1_left(stage1_left),
    .stage1_right(stage1_right),
    .stage3_centre(stage3_centre),
    .stage4_above(stage4_above),
    .stage7_prev_left(stage7_prev_left),
    .stage7_prev_right(stage7_prev_right),
    .flat(flat),
    .pixel_class(pixel_class)
  );

  function automatic logic differs(input logic [7:0] first, input logic [7:0] second, input logic [7:0] bound);
    int distance;
    distance = int'(first) - int'(second);
    if (distance < 0) begin
      distance = -distance;
    end
    return distance > int'(bound);
  endfunction

  function automatic logic [7:0] model(input int index);
    logic [3:0] pattern;
    pattern[0] = differs(window[index][1][0], window[index][1][2], limit[index]);
    pattern[1] = differs(window[index][0][1], window[index][2][1], limit[index]);
    pattern[2] = differs(window[index][0][0], window[index][2][2], limit[index]);
    pattern[3] = differs(window[index][0][2], window[index][2][0], limit[index]);
    return {window[index][2][1][7:4], pattern};
  endfunction

  task automatic fill(input int index, input int value);
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 3; column++) begin
        window[index][row][column] = 8'(value);
      end
    end
  endtask

  // hand-made windows with the class worked out from the direction table
  initial begin
    fill(0, 100);
    limit[0] = 8;
    expected[0] = 8'h60;

    fill(1, 100);
    window[1][1][2] = 108;
    limit[1] = 8;
    expected[1] = 8'h60;

    fill(2, 100);
    window[2][1][2] = 109;
    limit[2] = 8;
    expected[2] = 8'h61;

    fill(3, 60);
    window[3][0][1] = 50;
    limit[3] = 8;
    expected[3] = 8'h32;

    fill(4, 20);
    window[4][0][0] = 200;
    limit[4] = 8;
    expected[4] = 8'h14;

    fill(5, 128);
    window[5][2][0] = 0;
    window[5][0][2] = 255;
    limit[5] = 8;
    expected[5] = 8'h88;

    fill(6, 0);
    window[6][1][2] = 255;
    window[6][2][0] = 0;
    window[6][2][1] = 255;
    window[6][2][2] = 255;
    window[6][0][2] = 255;
    limit[6] = 8;
    expected[6] = 8'hFF;

    fill(7, 0);
    window[7][1][2] = 255;
    window[7][2][1] = 255;
    window[7][2][2] = 255;
    window[7][0][2] = 255;
    limit[7] = 255;
    expected[7] = 8'hF0;

    fill(8, 7);
    window[8][1][2] = 8;
    limit[8] = 0;
    expected[8] = 8'h01;

    fill(9, 100);
    window[9][1][0] = 109;
    limit[9] = 8;
    expected[9] = 8'h61;

    fill(10, 100);
    window[10][1][1] = 0;
    limit[10] = 8;
    expected[10] = 8'h60;

    for (int index = HAND_CASES; index < CASES; index++) begin
      for (int row = 0; row < 3; row++) begin
        for (int column = 0; column < 3; column++) begin
          window[index][row][column] = 8'($urandom);
        end
      end
      limit[index] = (index % 3 == 0) ? 8'($urandom) : 8'($urandom_range(0, 40));
      expected[index] = model(index);
    end

    for (int index = 0; index < HAND_CASES; index++) begin
      if (model(index) != expected[index]) begin
        $error("bench model disagrees with hand case %0d: %02x", index, model(index));
      end
    end
  end

  // one window a cycle, each input at its own stage
  initial begin
    stage1_left = '0;
    stage1_right = '0;
    stage3_centre = '0;
    stage4_above = '0;
    stage7_prev_left = '0;
    stage7_prev_right = '0;
    flat = '0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < CASES + 10; cycle++) begin
      @(posedge clk);
      #1;
      if (cycle >= 9 && cycle - 9 < CASES) begin
        if (pixel_class === expected[cycle - 9]) begin
          passed++;
        end else begin
          failed++;
          $error("window %0d: class %02x, expected %02x", cycle - 9, pixel_class, expected[cycle - 9]);
        end
      end
      if (cycle >= 1 && cycle - 1 < CASES) begin
        stage1_left = window[cycle - 1][2][0];
        stage1_right = window[cycle - 1][2][2];
      end
      if (cycle >= 3 && cycle - 3 < CASES) begin
        stage3_centre = window[cycle - 3][2][1];
      end
      if (cycle >= 4 && cycle - 4 < CASES) begin
        stage4_above = window[cycle - 4][0][1];
      end
      if (cycle >= 7 && cycle - 7 < CASES) begin
        stage7_prev_left = {window[cycle - 7][0][0], window[cycle - 7][1][0]};
        stage7_prev_right = {window[cycle - 7][0][2], window[cycle - 7][1][2]};
      end
      if (cycle >= 8 && cycle - 8 < CASES) begin
        flat = limit[cycle - 8];
      end
    end
    $display("classifier: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "classifier check failed");
    end
    $finish;
  end

endmodule
