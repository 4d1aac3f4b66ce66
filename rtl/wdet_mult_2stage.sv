module wdet_mult_2stage #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 11,
  parameter bit B_SIGNED = 1'b1,
  parameter int PIECE_WIDTH = 6
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic        [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int PIECES = (B_WIDTH + PIECE_WIDTH - 1) / PIECE_WIDTH;
  localparam int LAST_WIDTH = B_WIDTH - (PIECES - 1) * PIECE_WIDTH;
  localparam int PART_WIDTH = A_WIDTH + PIECE_WIDTH + 1;

  logic signed [PART_WIDTH-1:0] partial [PIECES];

  // partial products of a and each piece of b, registered between the two stages
  for (genvar index = 0; index < PIECES; index++) begin : piece_gen
    localparam int WIDTH = (index == PIECES - 1) ? LAST_WIDTH : PIECE_WIDTH;

    logic signed [WIDTH:0] piece;

    if (index == PIECES - 1 && B_SIGNED) begin : signed_piece
      assign piece = $signed({b[B_WIDTH-1], b[B_WIDTH-1 -: WIDTH]});
    end else begin : unsigned_piece
      assign piece = $signed({1'b0, b[index*PIECE_WIDTH +: WIDTH]});
    end

    always_ff @(posedge clk) begin
      partial[index] <= a * piece;
    end
  end

  // sum of the shifted partial products
  always_comb begin
    product = '0;
    for (int index = 0; index < PIECES; index++) begin
      product = product + ((A_WIDTH+B_WIDTH)'(partial[index]) <<< (index * PIECE_WIDTH));
    end
  end

endmodule
