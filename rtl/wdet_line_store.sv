module wdet_line_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mem_enable,
  input  logic        test_enable,
  input  logic        stage1_valid,
  input  logic [9:0]  stage1_group,
  input  logic [9:0]  stage1_ref0,
  input  logic [9:0]  stage1_ref1,
  input  logic        stage2_valid,
  input  logic [9:0]  stage2_group,
  input  logic        stage2_parity,
  input  logic        stage3_valid,
  input  logic [1:0]  stage3_lane,
  input  logic        stage3_parity,
  input  logic [1:0]  stage3_rows_valid,
  output logic [7:0]  stage3_intensity,
  output logic [15:0] out_prev
);

  logic [10:0]      intensity_sum;
  logic [7:0]       stage2_intensity;
  logic             read_request;
  logic [7:0]       read_address_next;
  logic [7:0]       read_address;
  logic             first_group;
  logic [7:0]       port_address;
  logic [7:0]       write_address;
  logic [3:0][7:0]  write_word;
  logic [3:0]       lane_clk;
  logic             line_ends;
  logic             word_done;
  logic [1:0]       write_next;
  logic [3:0]       write_lanes;
  logic [7:0]       fetched_address;
  logic [1:0]       first_collides;
  logic [1:0]       forwarded;
  logic [1:0]       write_after_read;
  logic [31:0]      forward_word;
  logic             forward_clk;
  logic [1:0][31:0] write_data;
  logic [1:0]       read_enable;
  logic [1:0]       first_read;
  logic [1:0]       port_enable;
  logic [1:0]       write_enable;
  logic [1:0]       read_done;
  logic [1:0]       capture_clk;
  logic [1:0][31:0] read_word;
  logic [1:0][31:0] capture;
  logic [31:0]      above_word;
  logic [31:0]      second_word;
  logic [7:0]       above;
  logic [7:0]       second;

  // reference intensity
  assign intensity_sum = {1'b0, stage1_ref0} + {1'b0, stage1_ref1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_intensity <= '0;
      stage3_intensity <= '0;
    end else begin
      stage2_intensity <= intensity_sum[10:3];
      stage3_intensity <= stage2_intensity;
    end
  end

  // write word, one byte lane a group
  for (genvar lane = 0; lane < 4; lane++) begin : lane_gen
    wdet_clock_gate u_lane_gate (
      .clk(clk),
      .enable(stage2_valid && stage2_group[1:0] == lane),
      .test_enable(test_enable),
      .gated_clk(lane_clk[lane])
    );

    logic [7:0] lane_byte;

    always_ff @(posedge lane_clk[lane]) begin
      lane_byte <= stage2_intensity;
    end

    assign write_word[lane] = lane_byte;
  end

  // the current row goes to the bank that held row r-2, chosen by the line's parity.
  // a line that ends inside a word writes that word too
  assign line_ends = !(stage1_valid && stage1_group != 10'd0);
  assign word_done = stage2_valid && (stage2_group[1:0] == 2'd3 || line_ends);
  assign write_next[0] = word_done && !stage2_parity;
  assign write_next[1] = word_done && stage2_parity;

  // the last group of a word fetches the next word, and the end of a line fetches word 0 twice for the next line
  assign read_request = stage1_valid ? stage1_group[1:0] == 2'd3 : stage2_valid || stage3_valid;
  assign read_address_next = stage1_valid ? stage1_group[9:2] + 8'd1 : 8'd0;

  always_ff @(posedge clk) begin
    read_address <= read_address_next;
    write_address <= stage2_group[9:2];
    write_lanes <= 4'b1111 >> (2'd3 - stage2_group[1:0]);
  end

  // group 0 reads word 0 in its own stage 1 cycle, past the read registers,
  // because after an early line start no earlier cycle knows that word 0 is needed
  assign first_group = stage1_valid && stage1_group == 10'd0;
  assign port_address = first_group ? 8'd0 : read_address;

  always_ff @(posedge clk) begin
    fetched_address <= port_address;
  end

  // a first read that meets the write of word 0 is dropped, and the written word
  // is held here for its capture, since the lane registers move on at that edge
  wdet_clock_gate u_forward_gate (
    .clk(clk),
    .enable(|first_collides),
    .test_enable(test_enable),
    .gated_clk(forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_word <= write_enable[1] ? write_data[1] : write_data[0];
  end

  // memory banks
  for (genvar bank = 0; bank < 2; bank++) begin : bank_gen
    // after a line cut at group 3 the first fetch of word 0 meets its write and is dropped, and the second fetch reads the new word
    always_ff @(posedge clk) begin
      write_enable[bank] <= mem_enable && write_next[bank];
      read_enable[bank] <= mem_enable && read_request && !(write_next[bank] && stage2_group[9:2] == read_address_next);
    end

    assign first_collides[bank] = first_group && mem_enable && write_enable[bank] && write_address == 8'd0;
    assign first_read[bank] = mem_enable && !(write_enable[bank] && write_address == 8'd0);
    assign port_enable[bank] = first_group ? first_read[bank] : read_enable[bank];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_done[bank] <= 1'b0;
        forwarded[bank] <= 1'b0;
      end else begin
        read_done[bank] <= port_enable[bank];
        forwarded[bank] <= first_collides[bank];
      end
    end

    // lanes that a cut line never reached keep the word that the capture
    // register holds, which is the bank's older row of the same word
    for (genvar lane = 0; lane < 4; lane++) begin : merge_gen
      assign write_data[bank][8*lane +: 8] = write_lanes[lane] ? write_word[lane] : capture[bank][8*lane +: 8];
    end

    // a read followed at once by the write of its word takes the written word
    assign write_after_read[bank] = write_enable[bank] && write_address == fetched_address;

    wdet_sram_2p u_memory (
      .clk(clk),
      .a_en(port_enable[bank]),
      .a_addr(port_address),
      .a_rdata(read_word[bank]),
      .b_en(write_enable[bank]),
      .b_write(1'b1),
      .b_addr(write_address),
      .b_wdata(write_data[bank]),
      .b_rdata()
    );

    wdet_clock_gate u_capture_gate (
      .clk(clk),
      .enable(read_done[bank] || forwarded[bank]),
      .test_enable(test_enable),
      .gated_clk(capture_clk[bank])
    );

    always_ff @(posedge capture_clk[bank]) begin
      if (forwarded[bank]) begin
        capture[bank] <= forward_word;
      end else if (write_after_read[bank]) begin
        capture[bank] <= write_data[bank];
      end else begin
        capture[bank] <= read_word[bank];
      end
    end
  end

  // rows r-1 and r-2, missing rows replaced by row r
  assign above_word = stage3_parity ? capture[0] : capture[1];
  assign second_word = stage3_parity ? capture[1] : capture[0];
  assign above = above_word[8*stage3_lane +: 8];
  assign second = second_word[8*stage3_lane +: 8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_prev <= '0;
    end else begin
      out_prev[7:0] <= stage3_rows_valid[0] ? above : stage3_intensity;
      out_prev[15:8] <= stage3_rows_valid[1] ? second : stage3_intensity;
    end
  end

endmodule
