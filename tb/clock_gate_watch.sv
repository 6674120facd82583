// Clock-gate watch

// Bound into every clock-gate cell. The cells keep their
// instance names in the RTL and in the flat netlist of the mutant runs, so the
// checks find the gates by name there. A flattened gate-level netlist has no
// cell instances, and the testbench then reports that the checks did not run.
module clock_gate_watch (
  input logic ENA
);

  int    role;
  string name;

  // register with the testbench under the cell's own name
  initial begin
    name = $sformatf("%m");
    name = name.substr(0, name.len() - 9);
    role = limonite_map_tb.attach_gate(name);
  end

  always @(limonite_map_tb.gate_sample)
    limonite_map_tb.judge_gate(role, ENA, name);

endmodule

bind ICGx1_ASAP7_75t_L clock_gate_watch u_watch (.ENA(ENA));
bind ICGx2_ASAP7_75t_L clock_gate_watch u_watch (.ENA(ENA));
bind ICGx3_ASAP7_75t_L clock_gate_watch u_watch (.ENA(ENA));
bind ICGx4_ASAP7_75t_L clock_gate_watch u_watch (.ENA(ENA));
bind ICGx5_ASAP7_75t_L clock_gate_watch u_watch (.ENA(ENA));
bind ICGx8DC_ASAP7_75t_L clock_gate_watch u_watch (.ENA(ENA));
