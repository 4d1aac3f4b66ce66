// Two entries and a registered select: the port shows the entry that the
// select names, a take moves the select on, and a load fills the other
// entry. ready reaches the select and the two valid registers only; the
// entries load on the registered state.
module wdet_event_output #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             load,
  input  logic [WIDTH-1:0] load_data,
  input  logic             ready,
  output logic             valid,
  output logic [WIDTH-1:0] data
);

  logic             head;
  logic             tail;
  logic [1:0]       entry_valid;
  logic             take;
  logic [WIDTH-1:0] entry0;
  logic [WIDTH-1:0] entry1;

  assign valid = entry_valid[head];
  assign take = valid & ready;
  assign data = head ? entry1 : entry0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 1'b0;
      tail <= 1'b0;
      entry_valid <= '0;
    end else begin
      head <= head ^ take;
      tail <= tail ^ load;
      entry_valid[0] <= (entry_valid[0] & !(take & !head)) | (load & !tail);
      entry_valid[1] <= (entry_valid[1] & !(take & head)) | (load & tail);
    end
  end

  always_ff @(posedge clk) begin
    if (load & !tail) begin
      entry0 <= load_data;
    end
    if (load & tail) begin
      entry1 <= load_data;
    end
  end

endmodule
