module wdet_diff #(
  parameter int DELAY = 7
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  test0,
  input  logic [9:0]  test1,
  input  logic [9:0]  ref0,
  input  logic [9:0]  ref1,
  output logic [10:0] d0,
  output logic [10:0] d1
);

  logic [10:0]          difference0;
  logic [10:0]          difference1;
  logic [DELAY:1][10:0] d0_stage;
  logic [DELAY:1][10:0] d1_stage;

  assign difference0 = {1'b0, test0} - {1'b0, ref0};
  assign difference1 = {1'b0, test1} - {1'b0, ref1};

  // delay to the class
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d0_stage <= '0;
      d1_stage <= '0;
    end else begin
      d0_stage <= {d0_stage[DELAY-1:1], difference0};
      d1_stage <= {d1_stage[DELAY-1:1], difference1};
    end
  end

  assign d0 = d0_stage[DELAY];
  assign d1 = d1_stage[DELAY];

endmodule
