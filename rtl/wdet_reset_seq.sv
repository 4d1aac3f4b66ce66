module wdet_reset_seq (
  input  logic clk,
  input  logic pin_rst_n,
  input  logic scan_mode,
  output logic mem_enable,
  output logic rst_n
);

  logic       pin_sample;
  logic [3:1] pin_delay;
  logic       logic_rst_n;

  // pin register and delay line
  always_ff @(posedge clk) begin
    pin_sample <= pin_rst_n;
    pin_delay <= {pin_delay[2:1], pin_sample};
  end

  // the logic reset follows the memory enables by two cycles on entry and leads them by two on exit
  always_ff @(posedge clk) begin
    logic_rst_n <= pin_sample | pin_delay[1];
  end

  assign mem_enable = scan_mode ? pin_rst_n : pin_sample & pin_delay[3];
  assign rst_n = scan_mode ? pin_rst_n : logic_rst_n;

endmodule
