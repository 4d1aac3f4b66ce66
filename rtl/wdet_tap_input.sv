module wdet_tap_input (
  input  logic        clk,
  input  logic        rst_n,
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
  input  logic [15:0] in_prev_left,
  input  logic [15:0] in_prev_right,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [8:0]  cfg_addr,
  input  logic [63:0] cfg_wdata,
  output logic        valid,
  output logic        line_start,
  output logic [9:0]  test0,
  output logic [9:0]  test1,
  output logic [9:0]  ref0,
  output logic [9:0]  ref1,
  output logic [3:0]  region,
  output logic [9:0]  group,
  output logic [1:0]  line_tag,
  output logic [1:0]  rows_valid,
  output logic [7:0]  cur_left,
  output logic [7:0]  cur_right,
  output logic [15:0] prev_left,
  output logic [15:0] prev_right,
  output logic        request,
  output logic        write,
  output logic [8:0]  address,
  output logic [63:0] write_data
);

  // pixel pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      line_start <= 1'b0;
      test0 <= '0;
      test1 <= '0;
      ref0 <= '0;
      ref1 <= '0;
      region <= '0;
      group <= '0;
      line_tag <= '0;
      rows_valid <= '0;
      cur_left <= '0;
      cur_right <= '0;
      prev_left <= '0;
      prev_right <= '0;
    end else begin
      valid <= in_valid;
      line_start <= in_line_start;
      test0 <= in_test0;
      test1 <= in_test1;
      ref0 <= in_ref0;
      ref1 <= in_ref1;
      region <= in_region;
      group <= in_group;
      line_tag <= in_line_tag;
      rows_valid <= in_rows_valid;
      cur_left <= in_cur_left;
      cur_right <= in_cur_right;
      prev_left <= in_prev_left;
      prev_right <= in_prev_right;
    end
  end

  // configuration pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      write <= 1'b0;
      address <= '0;
      write_data <= '0;
    end else begin
      request <= cfg_req;
      write <= cfg_write;
      address <= cfg_addr;
      write_data <= cfg_wdata;
    end
  end

endmodule
