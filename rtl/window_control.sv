// Window schedule, addresses and phases
module window_control
  import limonite_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // slot in the input register
  input  logic                       symbol,

  // tag store selects
  output logic [POSITION_BITS-1:0]   next_position,
  output logic [1:0]                 next_window,
  output logic [POSITION_BITS-1:0]   slot_position,
  output logic [1:0]                 slot_window,
  output logic                       reverse_first,

  // register file
  output logic [RF_ADDRESS_BITS-1:0] forward_address,
  output logic [RF_ADDRESS_BITS-1:0] acquisition_address,
  output logic [RF_ADDRESS_BITS-1:0] backward_address,
  output logic [RF_ADDRESS_BITS-1:0] write_address,
  output logic                       write_enable,

  // forward and sample banks
  output logic [POSITION_BITS-1:0]   bank_position,
  output logic                       bank_window,
  output logic [8:0]                 sample_write_slot,
  output logic [7:0]                 sample_read_address,

  // reorder banks
  output logic [POSITION_BITS-1:0]   reorder_position,
  output logic                       reorder_window
);

  // Each counter steps every cycle and stands for a slot that lags the edge
  // count by a fixed amount: the next slot leads by one, the input register
  // lags by none, the sample write by one, the bank counters by three (bank
  // registers at grid edge 4, access at 5) and the reorder counter by
  // 5 + COMBINER_DEPTH. In reset a counter holds its slot of the cycle before
  // edge 0.
  localparam int NEXT_RESET = 0;
  localparam int SLOT_RESET = -1;
  localparam int BANK_RESET = -4;
  localparam int REORDER_RESET = -6 - COMBINER_DEPTH;
  localparam int SAMPLE_WRITE_RESET = -2;

  localparam logic [POSITION_BITS-1:0] LAST_POSITION = POSITION_BITS'(WINDOW - 1);

  function automatic int position_of(input int slot);
    return ((slot % WINDOW) + WINDOW) % WINDOW;
  endfunction

  function automatic int window_of(input int slot, input int period);
    return ((((slot - position_of(slot)) / WINDOW) % period) + period) % period;
  endfunction

  // read slot of the combiner for a grid slot: its window less 3, reversed
  function automatic int sample_read_of(input int slot);
    return (((slot - 2 * position_of(slot) - 2 * WINDOW - 1) % 512) + 512) % 512;
  endfunction

  // register-file address of a window (modulo 12) and position
  function automatic logic [RF_ADDRESS_BITS-1:0] rf_address(input logic [3:0] window, input logic [POSITION_BITS-1:0] position);
    logic [POSITION_BITS-1:0] offset;
    offset = (window % 4'd6) >= 4'd3 ? LAST_POSITION - position : position;
    return RF_ADDRESS_BITS'(window % 4'd3) * RF_ADDRESS_BITS'(WINDOW) + RF_ADDRESS_BITS'(offset);
  endfunction

  // window modulo 12, stepped back
  function automatic logic [3:0] window_minus(input logic [3:0] window, input logic [3:0] count);
    return window >= count ? window - count : window + 4'd12 - count;
  endfunction

  logic [POSITION_BITS-1:0]   next_position_q;
  logic [3:0]                 next_window_q;
  logic [POSITION_BITS-1:0]   slot_position_q;
  logic [3:0]                 slot_window_q;
  logic                       reverse_first_q;

  logic [RF_ADDRESS_BITS-1:0] forward_address_q;
  logic [RF_ADDRESS_BITS-1:0] acquisition_address_q;
  logic [RF_ADDRESS_BITS-1:0] backward_address_q;
  logic [RF_ADDRESS_BITS-1:0] write_address_q;
  logic                       symbol_q;
  logic                       write_enable_q;

  logic [POSITION_BITS-1:0]   bank_position_q;
  logic                       bank_window_q;
  logic [8:0]                 sample_write_slot_q;
  logic [8:0]                 sample_read_slot_q;
  logic [POSITION_BITS-1:0]   reorder_position_q;
  logic                       reorder_window_q;

  // slot counter, one slot ahead of the input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_position_q <= POSITION_BITS'(position_of(NEXT_RESET));
      next_window_q <= 4'(window_of(NEXT_RESET, 12));
    end else if (next_position_q == LAST_POSITION) begin
      next_position_q <= '0;
      next_window_q <= next_window_q == 4'd11 ? 4'd0 : next_window_q + 4'd1;
    end else begin
      next_position_q <= next_position_q + 1'b1;
    end
  end

  // slot in the input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_position_q <= POSITION_BITS'(position_of(SLOT_RESET));
      slot_window_q <= 4'(window_of(SLOT_RESET, 12));
    end else begin
      slot_position_q <= next_position_q;
      slot_window_q <= next_window_q;
    end
  end

  assign next_position = next_position_q;
  assign next_window = next_window_q[1:0];
  assign slot_position = slot_position_q;
  assign slot_window = slot_window_q[1:0];

  // register-file addresses: forward reads window t-2, acquisition t-1
  // reversed, backward t-3 reversed from the entry that window t overwrites
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_address_q <= '0;
      acquisition_address_q <= '0;
      backward_address_q <= '0;
      write_address_q <= '0;
      reverse_first_q <= 1'b0;
    end else begin
      forward_address_q <= rf_address(window_minus(next_window_q, 4'd2), next_position_q);
      acquisition_address_q <= rf_address(window_minus(slot_window_q, 4'd1), LAST_POSITION - slot_position_q);
      backward_address_q <= rf_address(slot_window_q, slot_position_q);
      write_address_q <= backward_address_q;
      reverse_first_q <= slot_position_q == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_q <= 1'b0;
      write_enable_q <= 1'b0;
    end else begin
      symbol_q <= symbol;
      write_enable_q <= symbol_q;
    end
  end

  assign forward_address = forward_address_q;
  assign acquisition_address = acquisition_address_q;
  assign backward_address = backward_address_q;
  assign write_address = write_address_q;
  assign write_enable = write_enable_q;
  assign reverse_first = reverse_first_q;

  // forward and sample bank counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_position_q <= POSITION_BITS'(position_of(BANK_RESET));
      bank_window_q <= 1'(window_of(BANK_RESET, 2));
      sample_read_slot_q <= 9'(sample_read_of(BANK_RESET));
      sample_write_slot_q <= 9'(SAMPLE_WRITE_RESET + 512);
    end else begin
      sample_write_slot_q <= sample_write_slot_q + 9'd1;
      if (bank_position_q == LAST_POSITION) begin
        bank_position_q <= '0;
        bank_window_q <= ~bank_window_q;
        sample_read_slot_q <= sample_read_slot_q + 9'(2 * WINDOW - 1);
      end else begin
        bank_position_q <= bank_position_q + 1'b1;
        sample_read_slot_q <= sample_read_slot_q - 9'd1;
      end
    end
  end

  assign bank_position = bank_position_q;
  assign bank_window = bank_window_q;
  assign sample_write_slot = sample_write_slot_q;
  assign sample_read_address = sample_read_slot_q[8:1];

  // reorder counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reorder_position_q <= POSITION_BITS'(position_of(REORDER_RESET));
      reorder_window_q <= 1'(window_of(REORDER_RESET, 2));
    end else if (reorder_position_q == LAST_POSITION) begin
      reorder_position_q <= '0;
      reorder_window_q <= ~reorder_window_q;
    end else begin
      reorder_position_q <= reorder_position_q + 1'b1;
    end
  end

  assign reorder_position = reorder_position_q;
  assign reorder_window = reorder_window_q;

endmodule
