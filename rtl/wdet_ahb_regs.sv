module wdet_ahb_regs (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        stage_write,
  output logic        access,
  output logic        access_top,
  output logic        access_write,
  output logic [8:0]  access_address,
  output logic [3:0]  access_taps,
  output logic        access_fetch,
  input  logic        access_done,
  input  logic        pixel_in_reset,
  input  logic [31:0] response_data,
  input  logic [31:0] holding
);

  localparam logic [31:0] ID_VALUE = 32'h57444554;

  typedef enum logic [2:0] {
    IDLE,
    LOCAL,
    CHECK,
    CROSS,
    DONE,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  typedef enum logic [2:0] {
    READ_ID,
    READ_TAP_SEL,
    READ_STATUS,
    READ_HOLDING,
    WRITE_TAP_SEL,
    WRITE_STAGING,
    IGNORED
  } local_t;

  state_t      state;
  local_t      local_kind;
  logic        accept;
  logic        word;
  logic        is_class;
  logic        is_high;
  logic        is_thresh;
  logic        is_k;
  logic        is_train;
  logic        is_flat;
  logic        is_bound;
  logic        is_enable;
  logic        is_counter;
  logic        is_clear;
  logic        is_id;
  logic        is_tap_sel;
  logic        is_status;
  logic        read_only;
  logic        partition_setting;
  logic        pixel_side;
  logic        mapped;
  logic        refused;
  logic        crossing;
  local_t      decoded_local;
  logic [8:0]  decoded_address;
  logic [3:0]  selected_tap;
  logic        check_k;
  logic        k_refused;
  logic [1:0]  tap_index;
  logic        broadcast;
  logic        last_error;

  // address phase decode
  assign accept = hsel && hready && htrans[1];
  assign word = hsize == 3'd2 && haddr[1:0] == 2'd0;

  assign is_class = !haddr[11];
  assign is_high = haddr[2];
  assign is_thresh = haddr[11:6] == 6'b100000;
  assign is_k = haddr == 12'h840;
  assign is_train = haddr == 12'h844;
  assign is_flat = haddr == 12'h848;
  assign is_bound = haddr[11:6] == 6'b100100;
  assign is_enable = haddr == 12'h940;
  assign is_counter = haddr[11:5] == 7'b1001100 && haddr[4:2] <= 3'd4;
  assign is_clear = haddr == 12'h9FC;
  assign is_id = haddr == 12'hC00;
  assign is_tap_sel = haddr == 12'hC04;
  assign is_status = haddr == 12'hC08;

  assign partition_setting = is_thresh | is_k | is_train | is_flat;
  assign pixel_side = is_class | partition_setting | is_bound | is_enable | is_counter | is_clear;
  assign mapped = pixel_side | is_id | is_tap_sel | is_status;
  assign read_only = is_counter | is_id | is_status;
  assign refused = !word || !mapped || (is_clear && !hwrite) || (read_only && hwrite) || (pixel_side && pixel_in_reset);

  // class low-word writes and high-word reads stay on the bus side
  assign crossing = (is_class && (hwrite == is_high)) || partition_setting || is_bound || is_enable || (is_counter && !hwrite) || is_clear;

  always_comb begin
    decoded_local = IGNORED;
    if (is_class && hwrite) begin
      decoded_local = WRITE_STAGING;
    end else if (is_class) begin
      decoded_local = READ_HOLDING;
    end else if (is_tap_sel && hwrite) begin
      decoded_local = WRITE_TAP_SEL;
    end else if (is_tap_sel) begin
      decoded_local = READ_TAP_SEL;
    end else if (is_id && !hwrite) begin
      decoded_local = READ_ID;
    end else if (is_status && !hwrite) begin
      decoded_local = READ_STATUS;
    end
  end

  always_comb begin
    if (is_class) begin
      decoded_address = {1'b0, haddr[10:3]};
    end else if (partition_setting) begin
      decoded_address = {4'b1000, haddr[6:2]};
    end else begin
      decoded_address = {3'b000, haddr[7:2]};
    end
  end

  // data phase
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        CHECK: begin
          if (k_refused || pixel_in_reset) begin
            state <= ERROR_FIRST;
          end else begin
            state <= CROSS;
          end
        end
        CROSS: begin
          if (pixel_in_reset) begin
            state <= ERROR_FIRST;
          end else if (access_done) begin
            state <= DONE;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_LAST;
        end
        default: begin
          if (!accept) begin
            state <= IDLE;
          end else if (refused) begin
            state <= ERROR_FIRST;
          end else if (crossing) begin
            state <= CHECK;
          end else begin
            state <= LOCAL;
          end
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (hreadyout && accept) begin
      local_kind <= decoded_local;
      access_top <= !(is_class | partition_setting);
      access_write <= hwrite;
      access_address <= decoded_address;
      access_fetch <= is_class && !hwrite;
      check_k <= is_k && hwrite;
    end
  end

  // decode the taps in the data phase, because a TAP_SEL write just before this access is only
  // written at the end of its address phase
  assign selected_tap = 4'b0001 << tap_index;
  assign access_taps = (access_write && broadcast) ? 4'b1111 : selected_tap;

  assign k_refused = check_k && (hwdata[3:0] < 4'd3 || hwdata[3:0] > 4'd8);
  assign access = state == CROSS;
  assign stage_write = state == LOCAL && local_kind == WRITE_STAGING;

  // bus-side registers
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      tap_index <= 2'd0;
      broadcast <= 1'b1;
      last_error <= 1'b0;
    end else begin
      if (state == LOCAL && local_kind == WRITE_TAP_SEL) begin
        tap_index <= hwdata[1:0];
        broadcast <= hwdata[4];
      end
      if (state == LOCAL || state == DONE) begin
        last_error <= 1'b0;
      end else if (state == ERROR_LAST) begin
        last_error <= 1'b1;
      end
    end
  end

  assign hreadyout = state == IDLE || state == LOCAL || state == DONE || state == ERROR_LAST;
  assign hresp = state == ERROR_FIRST || state == ERROR_LAST;

  always_comb begin
    hrdata = '0;
    if (state == DONE) begin
      hrdata = response_data;
    end else if (state == LOCAL) begin
      case (local_kind)
        READ_ID: hrdata = ID_VALUE;
        READ_TAP_SEL: hrdata = {27'd0, broadcast, 2'd0, tap_index};
        READ_STATUS: hrdata = {30'd0, last_error, pixel_in_reset};
        READ_HOLDING: hrdata = holding;
        default: ;
      endcase
    end
  end

endmodule
