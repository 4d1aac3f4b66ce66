`timescale 1ns/1ps

module scan_chain_check #(
  parameter int CHAIN = 0,
  parameter int LENGTH = 1,
  parameter int TAIL = 256
) (
  input  logic clk,
  input  logic start,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output int   mismatches
);

  localparam int SHIFTS = LENGTH + TAIL;
  localparam int REPORT_LIMIT = 4;

  logic pattern [SHIFTS];
  logic [31:0] state;

  // xorshift pattern, a different one each chain
  initial begin
    state = 32'h9E37_79B9 ^ (32'(CHAIN + 1) * 32'h85EB_CA6B);
    for (int bit_index = 0; bit_index < SHIFTS; bit_index++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      pattern[bit_index] = state[31];
    end
  end

  // bit n goes in before rising edge n + 1 and must come out after edge n + LENGTH
  initial begin
    scan_in = 1'b0;
    done = 1'b0;
    mismatches = 0;
    wait (start === 1'b1);
    @(negedge clk);
    scan_in = pattern[0];
    for (int edges = 1; edges <= SHIFTS; edges++) begin
      @(negedge clk);
      if (edges >= LENGTH && scan_out !== pattern[edges - LENGTH]) begin
        mismatches++;
        if (mismatches <= REPORT_LIMIT) begin
          $error("chain %0d: after %0d shifts scan_out is %b, bit %0d went in as %b", CHAIN, edges, scan_out,
                 edges - LENGTH, pattern[edges - LENGTH]);
        end
      end
      if (edges < SHIFTS) scan_in = pattern[edges];
    end
    done = 1'b1;
  end

endmodule
