// One tap's end of the strip's configuration bus, placed beside the
// partition's configuration pins. The loader sends a 64-bit write in two
// 32-bit beats on a shared bus; the station assembles it and holds the
// partition's request, address and write data until the next access. The
// answer travels back toward the loader on a chain through the stations:
// one acknowledge bit for each tap, so that two taps answering a broadcast
// write in different cycles never merge, and a 32-bit read bus that carries
// the selected tap's low half in the acknowledge's cycle and its high half
// in the next, from a holding register.
module wdet_cfg_station #(
  parameter int TAP = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  // shared bus from the loader
  input  logic        bus_beat,
  input  logic        bus_high,
  input  logic [3:0]  bus_taps,
  input  logic        bus_write,
  input  logic [8:0]  bus_addr,
  input  logic [31:0] bus_data,
  // the partition's configuration port
  output logic        cfg_req,
  output logic        cfg_write,
  output logic [8:0]  cfg_addr,
  output logic [63:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [63:0] cfg_rdata,
  // answer chain, from the station further from the loader and toward it
  input  logic [3:0]  ack_in,
  input  logic [31:0] read_in,
  output logic [3:0]  ack_out,
  output logic [31:0] read_out
);

  logic        mine;
  logic        load_low;
  logic        load_high;
  logic        low_clk;
  logic        high_clk;
  logic        hold_clk;
  logic        selected;
  logic        send_high;
  logic [1:0]  read_tap;
  logic [31:0] held_high;

  // a read answers from one tap, chosen as the loader chooses it
  assign read_tap = {bus_taps[2] | bus_taps[3], bus_taps[1] | bus_taps[3]};
  assign mine = bus_beat && bus_taps[TAP];
  assign load_low = mine && !bus_high;
  assign load_high = mine && bus_high;

  wdet_clock_gate low_gate (
    .clk(clk),
    .enable(load_low),
    .test_enable(test_enable),
    .gated_clk(low_clk)
  );

  wdet_clock_gate high_gate (
    .clk(clk),
    .enable(load_high),
    .test_enable(test_enable),
    .gated_clk(high_clk)
  );

  wdet_clock_gate hold_gate (
    .clk(clk),
    .enable(cfg_ack),
    .test_enable(test_enable),
    .gated_clk(hold_clk)
  );

  // assembly register: the low half first, then the high half with the command
  always_ff @(posedge low_clk) begin
    cfg_wdata[31:0] <= bus_data;
  end

  always_ff @(posedge high_clk) begin
    cfg_wdata[63:32] <= bus_data;
    cfg_write <= bus_write;
    cfg_addr <= bus_addr;
  end

  // holding register for the high half of the answer
  always_ff @(posedge hold_clk) begin
    held_high <= cfg_rdata[63:32];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_req <= 1'b0;
      selected <= 1'b0;
      send_high <= 1'b0;
    end else begin
      cfg_req <= load_high;
      if (bus_beat && bus_high) begin
        selected <= load_high && !bus_write && read_tap == 2'(TAP);
      end
      send_high <= cfg_ack && selected;
    end
  end

  // the chain passes the answer on within the cycle: the partition's
  // registered acknowledge and read data reach the loader in the cycle that
  // they leave the partition
  assign ack_out = ack_in | (4'(cfg_ack) << TAP);
  assign read_out = read_in | (cfg_ack && selected ? cfg_rdata[31:0] : send_high ? held_high : 32'd0);

endmodule
