// Branch-metric register file
module branch_metric_rf
  import limonite_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,
  input  logic                       write_enable,
  input  logic [RF_ADDRESS_BITS-1:0] write_address,
  input  logic [39:0]                write_data,
  input  logic                       forward_enable,
  input  logic [RF_ADDRESS_BITS-1:0] forward_address,
  output logic [39:0]                forward_data,
  input  logic                       acquisition_enable,
  input  logic [RF_ADDRESS_BITS-1:0] acquisition_address,
  output logic [39:0]                acquisition_data,
  input  logic                       backward_enable,
  input  logic [RF_ADDRESS_BITS-1:0] backward_address,
  output logic [39:0]                backward_data
);

  // Reads decode the address in two levels: the low three bits pick one entry
  // of each group of eight, the high bits pick the group.
  localparam int GROUPS = (RF_ENTRIES + 7) / 8;
  localparam int HIGH_BITS = RF_ADDRESS_BITS - 3;

  // ICGx8DC holds the clock-pin slew of 40 flops plus wire within 60 ps at SS
  localparam int ENTRY_GATE_DRIVE = 8;

  wire [RF_ENTRIES-1:0][39:0] entry;

  // entries, each behind its own clock gate
  for (genvar index = 0; index < RF_ENTRIES; index++) begin : g_entry
    logic write_this;
    logic entry_clock;
    logic [39:0] inverted_q;

    assign write_this = (write_enable && write_address == RF_ADDRESS_BITS'(index)) || !rst_n;

    clock_gate #(.DRIVE(ENTRY_GATE_DRIVE)) u_gate (
      .clk        (clk),
      .enable     (write_this),
      .test_enable(test_enable),
      .gated_clk  (entry_clock)
    );

    // Store the entry inverted. The kit's flops have only an inverted output,
    // so the read trees then take it without an inverter per flop.
    always_ff @(posedge entry_clock) begin
      inverted_q <= ~write_data;
    end

    assign entry[index] = ~inverted_q;
  end

  // Select entry[address] through a one-hot AND-OR tree
  function automatic logic [39:0] read_entry(input logic [RF_ADDRESS_BITS-1:0] address, input logic [RF_ENTRIES-1:0][39:0] entries);
    logic [7:0] low_select;
    logic [GROUPS-1:0] group_select;
    logic [GROUPS-1:0][39:0] group_value;
    logic [39:0] value;

    // decode each half of the address
    for (int low = 0; low < 8; low++) begin
      low_select[low] = address[2:0] == 3'(low);
    end
    for (int group = 0; group < GROUPS; group++) begin
      group_select[group] = address[RF_ADDRESS_BITS-1:3] == HIGH_BITS'(group);
    end

    // pick one entry of every group, then one group
    group_value = '0;
    for (int index = 0; index < RF_ENTRIES; index++) begin
      group_value[index / 8] = group_value[index / 8] | ({40{low_select[index % 8]}} & entries[index]);
    end
    value = '0;
    for (int group = 0; group < GROUPS; group++) begin
      value = value | ({40{group_select[group]}} & group_value[group]);
    end
    return value;
  endfunction

  // forward read port
  logic [RF_ADDRESS_BITS-1:0] forward_address_q;
  logic forward_enable_q;
  logic forward_clock;
  logic [39:0] forward_data_q;

  always_ff @(posedge clk) begin
    forward_address_q <= forward_address;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_enable_q <= 1'b0;
    end else begin
      forward_enable_q <= forward_enable;
    end
  end

  clock_gate #(.DRIVE(ENTRY_GATE_DRIVE)) u_forward_gate (
    .clk        (clk),
    .enable     (forward_enable_q || !rst_n),
    .test_enable(test_enable),
    .gated_clk  (forward_clock)
  );

  always_ff @(posedge forward_clock) begin
    forward_data_q <= read_entry(forward_address_q, entry);
  end

  assign forward_data = forward_data_q;

  // acquisition read port
  logic [RF_ADDRESS_BITS-1:0] acquisition_address_q;
  logic acquisition_enable_q;
  logic acquisition_clock;
  logic [39:0] acquisition_data_q;

  always_ff @(posedge clk) begin
    acquisition_address_q <= acquisition_address;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acquisition_enable_q <= 1'b0;
    end else begin
      acquisition_enable_q <= acquisition_enable;
    end
  end

  clock_gate #(.DRIVE(ENTRY_GATE_DRIVE)) u_acquisition_gate (
    .clk        (clk),
    .enable     (acquisition_enable_q || !rst_n),
    .test_enable(test_enable),
    .gated_clk  (acquisition_clock)
  );

  always_ff @(posedge acquisition_clock) begin
    acquisition_data_q <= read_entry(acquisition_address_q, entry);
  end

  assign acquisition_data = acquisition_data_q;

  // backward read port, which meets the write of the same entry; the data
  // register samples before the write edge, so it returns the old entry
  logic [RF_ADDRESS_BITS-1:0] backward_address_q;
  logic backward_enable_q;
  logic backward_clock;
  logic [39:0] backward_data_q;

  always_ff @(posedge clk) begin
    backward_address_q <= backward_address;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backward_enable_q <= 1'b0;
    end else begin
      backward_enable_q <= backward_enable;
    end
  end

  clock_gate #(.DRIVE(ENTRY_GATE_DRIVE)) u_backward_gate (
    .clk        (clk),
    .enable     (backward_enable_q || !rst_n),
    .test_enable(test_enable),
    .gated_clk  (backward_clock)
  );

  always_ff @(posedge backward_clock) begin
    backward_data_q <= read_entry(backward_address_q, entry);
  end

  assign backward_data = backward_data_q;

endmodule
