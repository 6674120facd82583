// Limonite-MAP top-level testbench
`timescale 1ns/1ps

module limonite_map_tb;

  localparam int REPORT_LIMIT = 20;
  localparam int STRETCH_SLOTS = 1000;
  localparam int WINDOW_ADDRESS = 8'h01;

  // design ports
  logic        clk;
  logic        rst_n;
  logic [31:0] in_data;
  logic        in_valid;
  logic        in_type;
  logic        in_frame_start;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        out_valid;
  logic        out_type;
  logic        out_frame_start;
  logic [74:0] out_llr;

  limonite_map dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_data         (in_data),
    .in_valid        (in_valid),
    .in_type         (in_type),
    .in_frame_start  (in_frame_start),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .out_valid       (out_valid),
    .out_type        (out_type),
    .out_frame_start (out_frame_start),
    .out_llr         (out_llr)
  );

  // run settings
  real   period_ns = 1.176;
  string test_name = "";
  string case_folder = "tests/cases";
  bit    clock_running = 1'b0;
  bit    case_loaded = 1'b0;

  // case data
  logic [79:0] stimulus[];
  logic [79:0] expectation[];
  int          cycle_count = 0;

  // comparison results
  int      checked_cycles = 0;
  int      mismatches = 0;
  int      violations = 0;
  string   failures[$];

  // own observation of the streams
  bit      observing = 1'b0;
  int      reset_cycles = 0;
  int      read_slots[$];
  int      frame_slots[$];
  int      latency_count = 0;
  int      latency_first = 0;
  int      latency_max = 0;
  int      window_value = -1;
  bit      symbol_seen[];

  // clock-gate checks
  localparam int GATE_OTHER = 0;
  localparam int GATE_ACQUISITION = 1;
  localparam int GATE_BACKWARD = 2;
  localparam int GATE_COMBINER = 3;
  localparam int COMBINER_STAGES = 7;
  localparam int GATE_ROLES = GATE_COMBINER + COMBINER_STAGES;
  localparam string ACQUISITION_GATE = "u_acquisition.u_metrics_gate.";
  localparam string BACKWARD_GATE = "u_backward.u_metrics_gate.";
  localparam string COMBINER_GATE = "u_combiner.g_stage";
  event    gate_sample;
  int      gate_cycle = -1;
  int      gate_window = 0;
  int      gates_attached = 0;
  int      gates_by_role[GATE_ROLES] = '{default: 0};
  longint  gate_comparisons = 0;
  int      gate_errors = 0;
  int      gate_reports = 0;
  bit      in_frame[];
  int      edge_after_reset[];
  bit      acquisition_clocked[];
  bit      backward_clocked[];

  // combiner stage gates, by the reset and slot-tag rules
  longint  reset_tag_comparisons = 0;
  int      reset_tag_errors = 0;
  longint  stage_tag_comparisons = 0;
  int      stage_tag_errors = 0;

  // clock, with edge n at (n + 1) periods
  initial begin
    clk = 1'b0;
    wait (clock_running);
    #(period_ns / 2.0);
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // watchdog
  initial begin
    wait (case_loaded);
    #((cycle_count + 1000) * period_ns);
    $display("BENCH FAIL watchdog: %s did not finish %0d cycles in time", test_name, cycle_count);
    $finish;
  end

  // hex token to value, false on a bad digit
  function automatic bit parse_hex(input string text, output logic [79:0] value);
    byte character;
    logic [3:0] nibble;
    value = '0;
    if (text.len() == 0 || text.len() > 20)
      return 1'b0;
    for (int index = 0; index < text.len(); index++) begin
      character = text[index];
      if (character >= "0" && character <= "9")
        nibble = 4'(character - "0");
      else if (character >= "a" && character <= "f")
        nibble = 4'(character - "a" + 10);
      else if (character >= "A" && character <= "F")
        nibble = 4'(character - "A" + 10);
      else
        return 1'b0;
      value = {value[75:0], nibble};
    end
    return 1'b1;
  endfunction

  // read one case file: a cycle count, then that many words
  task automatic load_words(input string path, input int digits, output logic [79:0] words[], output string problem);
    int          handle;
    int          status;
    int          count;
    string       token;
    logic [79:0] value;
    problem = "";
    words = new[0];
    handle = $fopen(path, "r");
    if (handle == 0) begin
      problem = $sformatf("%s cannot be opened", path);
      return;
    end

    status = $fscanf(handle, "%s", token);
    if (status != 1) begin
      problem = $sformatf("%s is empty", path);
      $fclose(handle);
      return;
    end
    if (!parse_hex(token, value) || value == 0 || value > 80'h7fff_ffff) begin
      problem = $sformatf("%s does not start with a cycle count (read '%s')", path, token);
      $fclose(handle);
      return;
    end
    count = int'(value);

    words = new[count];
    for (int index = 0; index < count; index++) begin
      status = $fscanf(handle, "%s", token);
      if (status != 1) begin
        problem = $sformatf("%s ends after %0d of its %0d words", path, index, count);
        $fclose(handle);
        return;
      end
      if (token.len() != digits || !parse_hex(token, value)) begin
        problem = $sformatf("%s line %0d is '%s', not %0d hex digits", path, index + 2, token, digits);
        $fclose(handle);
        return;
      end
      words[index] = value;
    end

    status = $fscanf(handle, "%s", token);
    if (status == 1)
      problem = $sformatf("%s holds more than the %0d words its first line gives", path, count);
    $fclose(handle);
  endtask

  function automatic string signed_text(input logic [4:0] value);
    int number;
    number = $signed(value);
    return $sformatf("%s%0d", number < 0 ? "-" : "+", number < 0 ? -number : number);
  endfunction

  // one line per differing field of a word
  function automatic string word_difference(input logic [77:0] seen, input logic [77:0] wanted);
    string text;
    text = "";
    if (seen[77:75] != wanted[77:75])
      text = {text, $sformatf("; valid/type/frame_start %b/%b/%b (expected %b/%b/%b)",
                              seen[77], seen[76], seen[75], wanted[77], wanted[76], wanted[75])};
    if (seen[76] || wanted[76]) begin
      if (seen[31:0] != wanted[31:0])
        text = {text, $sformatf("; read data address 0x%02h value 0x%04h (expected address 0x%02h value 0x%04h)",
                                seen[23:16], seen[15:0], wanted[23:16], wanted[15:0])};
      if (seen[74:32] != wanted[74:32])
        text = {text, $sformatf("; bits [74:32] 0x%011h (expected 0x%011h)", seen[74:32], wanted[74:32])};
    end else begin
      for (int index = 0; index < 15; index++)
        if (seen[5 * index +: 5] != wanted[5 * index +: 5])
          text = {text, $sformatf("; LLR %0d %s (expected %s)", index,
                                  signed_text(seen[5 * index +: 5]), signed_text(wanted[5 * index +: 5]))};
    end
    return text;
  endfunction

  function automatic void violation(input int cycle, input string text);
    violations++;
    if (violations <= REPORT_LIMIT)
      $display("cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note_latency(input int cycle, input int latency, input string kind);
    if (latency_count == 0)
      latency_first = latency;
    else if (latency != latency_first)
      violation(cycle, $sformatf("%s latency %0d differs from the first one seen, %0d", kind, latency, latency_first));
    if (latency > latency_max)
      latency_max = latency;
    latency_count++;
  endfunction

  // interface rules and latency matching on the outputs
  function automatic void watch_outputs(input int cycle);
    if (!out_valid) begin
      if (out_type || out_frame_start || out_llr != '0)
        violation(cycle, $sformatf("idle output with type %b, frame_start %b, out_llr 0x%019h", out_type, out_frame_start, out_llr));
      return;
    end

    if (out_type) begin
      if (out_frame_start || out_llr[74:24] != '0)
        violation(cycle, $sformatf("read data with frame_start %b and out_llr 0x%019h", out_frame_start, out_llr));
      if (read_slots.size() == 0)
        violation(cycle, "read data with no configuration read in flight");
      else
        note_latency(cycle, cycle - read_slots.pop_front(), "read");
      if (out_llr[23:16] == 8'(WINDOW_ADDRESS)) begin
        if (window_value >= 0 && window_value != int'(out_llr[15:0]))
          violation(cycle, $sformatf("WINDOW reads %0d after %0d", out_llr[15:0], window_value));
        window_value = int'(out_llr[15:0]);
      end
    end else begin
      for (int index = 0; index < 15; index++)
        if (out_llr[5 * index +: 5] == 5'b10000)
          violation(cycle, $sformatf("LLR %0d is -16, outside -15 to +15", index));
    end

    if (out_frame_start) begin
      if (frame_slots.size() == 0)
        violation(cycle, "frame start on the output with no frame start in flight");
      else
        note_latency(cycle, cycle - frame_slots.pop_front(), "frame start");
    end
  endfunction

  // compare and observe the outputs present at edge cycle
  function automatic void observe(input int cycle);
    logic [79:0] wanted;
    logic [77:0] seen;
    logic [35:0] word;
    wanted = expectation[cycle];
    seen = {out_valid, out_type, out_frame_start, out_llr};
    if (wanted[79]) begin
      checked_cycles++;
      if (seen !== wanted[77:0]) begin
        mismatches++;
        if (mismatches <= REPORT_LIMIT)
          $display("cycle %0d: mismatch%s", cycle, word_difference(seen, wanted[77:0]));
      end
    end

    if (observing)
      watch_outputs(cycle);
    symbol_seen[cycle] = out_valid && !out_type;

    // A reset discards every slot in flight, so matching starts again after it.
    word = stimulus[cycle][35:0];
    if (!word[35]) begin
      read_slots.delete();
      frame_slots.delete();
      observing = 1'b1;
      reset_cycles++;
    end else if (observing) begin
      if (word[34] && word[33] && !word[31])
        read_slots.push_back(cycle);
      if (word[34] && !word[33] && word[32])
        frame_slots.push_back(cycle);
    end
  endfunction

  // first slot of a run of accepted symbols, or -1
  function automatic int symbol_stretch();
    int length;
    bit after_reset;
    length = 0;
    after_reset = 1'b0;
    for (int cycle = 0; cycle < cycle_count; cycle++) begin
      if (after_reset && stimulus[cycle][35:33] == 3'b110)
        length++;
      else
        length = 0;
      if (!stimulus[cycle][35])
        after_reset = 1'b1;
      if (length == STRETCH_SLOTS)
        return cycle - STRETCH_SLOTS + 1;
    end
    return -1;
  endfunction

  // workload figures
  task automatic report_workload();
    int start;
    int symbols;
    if (window_value < 0)
      failures.push_back("no read of WINDOW (address 0x01) reached the output");
    else
      $display("FIGURE window %0d", window_value);

    if (latency_count == 0)
      failures.push_back("no latency was measured");
    else
      $display("FIGURE latency_cycles %0d", latency_max);

    start = symbol_stretch();
    if (start < 0) begin
      failures.push_back($sformatf("the stimulus has no run of %0d accepted symbol slots", STRETCH_SLOTS));
    end else if (latency_count > 0) begin
      if (start + latency_max + STRETCH_SLOTS > cycle_count) begin
        failures.push_back($sformatf("the symbol run from cycle %0d leaves the case before its output is complete", start));
      end else begin
        symbols = 0;
        for (int cycle = start + latency_max; cycle < start + latency_max + STRETCH_SLOTS; cycle++)
          symbols += int'(symbol_seen[cycle]);
        $display("symbol run of %0d slots from cycle %0d, output cycles %0d to %0d",
                 STRETCH_SLOTS, start, start + latency_max, start + latency_max + STRETCH_SLOTS - 1);
        $display("FIGURE symbols_per_kcycle %0d", symbols * 1000 / STRETCH_SLOTS);
        $display("FIGURE throughput_start_ns %0.3f", (start + latency_max) * period_ns);
        $display("FIGURE throughput_end_ns %0.3f", (start + latency_max + STRETCH_SLOTS) * period_ns);
      end
    end
  endtask

  // true when part occurs in text
  function automatic bit contains(input string text, input string part);
    for (int index = 0; index + part.len() <= text.len(); index++)
      if (text.substr(index, index + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // combiner stage 1 to 7 from the generate block in a gate name, 0 for other gates
  function automatic int combiner_stage(input string name);
    int  after;
    byte digit;
    for (int index = 0; index + COMBINER_GATE.len() < name.len(); index++) begin
      if (name.substr(index, index + COMBINER_GATE.len() - 1) != COMBINER_GATE)
        continue;
      after = index + COMBINER_GATE.len();
      digit = name[after];
      if (digit >= "1" && digit <= "7" && after + 1 < name.len() && name[after + 1] == "[")
        return int'(digit - "0");
    end
    return 0;
  endfunction

  // Called once by every clock-gate cell of the design, with its instance name.
  function automatic int attach_gate(input string name);
    int role;
    role = GATE_OTHER;
    if (contains(name, ACQUISITION_GATE))
      role = GATE_ACQUISITION;
    else if (contains(name, BACKWARD_GATE))
      role = GATE_BACKWARD;
    else if (combiner_stage(name) > 0)
      role = GATE_COMBINER + combiner_stage(name) - 1;
    gates_attached++;
    gates_by_role[role]++;
    return role;
  endfunction

  function automatic void gate_report(input int cycle, input string text);
    gate_reports++;
    if (gate_reports <= REPORT_LIMIT)
      $display("cycle %0d: %s", cycle, text);
  endfunction

  function automatic void gate_violation(input int cycle, input string text);
    gate_errors++;
    gate_report(cycle, text);
  endfunction

  // Slot that combiner stage k takes at edge e after reset, negative for a slot
  // from before the reset. Stage k takes slot n = wW + j at edge
  // n + 4W + 4 + k - 2j, so edge e carries reverse index r = (e - 5 - k) mod W
  // and slot e - 2W - 6 - k - 2r.
  function automatic int combiner_slot(input int slot_edge, input int stage, input int window);
    int reverse;
    if (slot_edge - 5 - stage < 0)
      return -1;
    reverse = (slot_edge - 5 - stage) % window;
    return slot_edge - 2 * window - 6 - stage - 2 * reverse;
  endfunction

  // A combiner stage's gate is off after reset until slot 0 reaches the stage,
  // because the slots before it hold the reset tags. From then on it follows
  // the symbol tag of the slot that the stage takes.
  function automatic void judge_combiner_gate(input int stage, input logic enable, input string name);
    int slot_edge;
    int slot;
    bit expected;
    slot_edge = edge_after_reset[gate_cycle];
    if (slot_edge < 0)
      return;
    slot = combiner_slot(slot_edge, stage, gate_window);
    if (slot < 0) begin
      reset_tag_comparisons++;
      if (enable !== 1'b0) begin
        reset_tag_errors++;
        gate_report(gate_cycle, $sformatf("combiner stage %0d gate %s has enable %b at edge %0d after reset, for a slot that the reset discarded",
                                          stage, name, enable, slot_edge));
      end
      return;
    end
    expected = in_frame[gate_cycle - slot_edge + slot];
    stage_tag_comparisons++;
    if (enable !== expected) begin
      stage_tag_errors++;
      gate_report(gate_cycle, $sformatf("combiner stage %0d gate %s has enable %b for slot %0d after reset, whose symbol tag is %b",
                                        stage, name, enable, slot, expected));
    end
  endfunction

  // Judge one gate's enable for the edge that ends cycle gate_cycle.
  function automatic void judge_gate(input int role, input logic enable, input string name);
    bit expected;
    if (gate_cycle < 0)
      return;
    if (!stimulus[gate_cycle][35]) begin
      gate_comparisons++;
      if (enable !== 1'b1)
        gate_violation(gate_cycle, $sformatf("clock gate %s is off while rst_n is low", name));
      return;
    end
    if (role == GATE_OTHER || gate_window == 0)
      return;
    if (role >= GATE_COMBINER) begin
      judge_combiner_gate(role - GATE_COMBINER + 1, enable, name);
      return;
    end
    expected = role == GATE_ACQUISITION ? acquisition_clocked[gate_cycle] : backward_clocked[gate_cycle];
    gate_comparisons++;
    if (enable !== expected)
      gate_violation(gate_cycle, $sformatf("state-register gate %s has enable %b, expected %b", name, enable, expected));
  endfunction

  // window length from the first read or frame start that reaches the expected output
  function automatic int case_window();
    int latency;
    bit after_reset;
    after_reset = 1'b0;
    for (int cycle = 0; cycle < cycle_count; cycle++) begin
      if (!stimulus[cycle][35]) begin
        after_reset = 1'b1;
        continue;
      end
      if (!after_reset || !stimulus[cycle][34] || !(stimulus[cycle][33] ? !stimulus[cycle][31] : stimulus[cycle][32]))
        continue;
      for (int later = cycle + 1; later < cycle_count; later++) begin
        if (!stimulus[later][35])
          break;
        if (expectation[later][79] && expectation[later][77] &&
            (stimulus[cycle][33] ? expectation[later][76] : expectation[later][75])) begin
          latency = later - cycle;
          if (latency > 16 && (latency - 16) % 4 == 0)
            return (latency - 16) / 4;
          return 0;
        end
      end
    end
    return 0;
  endfunction

  // in-frame symbols of the stimulus, by the frame rules of the interface
  function automatic void track_frames();
    logic [15:0] frame_length;
    logic [15:0] remaining;
    bit          active;
    logic [35:0] word;
    frame_length = 16'h0200;
    remaining = '0;
    active = 1'b0;
    for (int cycle = 0; cycle < cycle_count; cycle++) begin
      word = stimulus[cycle][35:0];
      in_frame[cycle] = 1'b0;
      if (!word[35]) begin
        frame_length = 16'h0200;
        active = 1'b0;
        continue;
      end

      // configuration writes to FRAME_LENGTH take effect from the next slot
      if (word[34] && word[33]) begin
        if (word[31] && word[23:16] == 8'h02)
          frame_length = word[15:0];
        continue;
      end
      if (!word[34])
        continue;

      // count the symbol into its frame
      if (word[32]) begin
        active = 1'b1;
        remaining = frame_length;
      end
      if (active) begin
        in_frame[cycle] = 1'b1;
        if (remaining != 0) begin
          remaining--;
          if (remaining == 0)
            active = 1'b0;
        end
      end
    end
  endfunction

  // edge count after the latest reset, 0 for the edge that samples slot 0 and
  // -1 before the first reset and while reset is asserted
  function automatic void count_edges();
    int slot_edge;
    slot_edge = -1;
    for (int cycle = 0; cycle < cycle_count; cycle++) begin
      if (!stimulus[cycle][35]) begin
        edge_after_reset[cycle] = -1;
        slot_edge = 0;
      end else if (slot_edge >= 0) begin
        edge_after_reset[cycle] = slot_edge;
        slot_edge++;
      end else begin
        edge_after_reset[cycle] = -1;
      end
    end
  endfunction

  // Cycles whose edge must clock the acquisition and backward state registers:
  // the first slot of every period, and every in-frame symbol that they step.
  // Edge e after reset loads reverse index r = (e - 5) mod W of period
  // (e - 5) / W, which is slot e - 6 - 2r for the acquisition and slot
  // e - 2W - 6 - 2r for the backward unit.
  function automatic void plan_state_clocks(input int window);
    int first_slot_cycle;
    int slot_edge;
    int reverse;
    int acquisition_slot;
    int backward_slot;
    for (int cycle = 0; cycle < cycle_count; cycle++) begin
      acquisition_clocked[cycle] = 1'b0;
      backward_clocked[cycle] = 1'b0;
      slot_edge = edge_after_reset[cycle];
      if (slot_edge < 5)
        continue;
      first_slot_cycle = cycle - slot_edge;
      reverse = (slot_edge - 5) % window;
      acquisition_slot = slot_edge - 6 - 2 * reverse;
      backward_slot = slot_edge - 2 * window - 6 - 2 * reverse;
      acquisition_clocked[cycle] = reverse == 0 || (acquisition_slot >= 0 && in_frame[first_slot_cycle + acquisition_slot]);
      backward_clocked[cycle] = reverse == 0 || (backward_slot >= 0 && in_frame[first_slot_cycle + backward_slot]);
    end
  endfunction

  // The frame tracking must agree with the expected output wherever no reset
  // discards the slot first.
  function automatic int frame_disagreements(input int window);
    int latency;
    int count;
    bit discarded;
    latency = 4 * window + 16;
    count = 0;
    for (int cycle = 0; cycle + latency < cycle_count; cycle++) begin
      if (!stimulus[cycle][35] || !expectation[cycle + latency][79])
        continue;
      discarded = 1'b0;
      for (int later = cycle + 1; later <= cycle + latency; later++)
        discarded |= !stimulus[later][35];
      if (!discarded && in_frame[cycle] != (expectation[cycle + latency][77] && !expectation[cycle + latency][76]))
        count++;
    end
    return count;
  endfunction

  // verdict
  task automatic conclude();
    int expected_latency;
    int disagreements;
    int combiner_gates;
    $display("%s: %0d cycles, %0d checked, %0d mismatches, %0d rule violations, %0d reset cycles",
             test_name, cycle_count, checked_cycles, mismatches, violations, reset_cycles);
    $display("FIGURE cycles %0d", cycle_count);

    if (checked_cycles == 0)
      failures.push_back("the expected words check no cycle");
    if (mismatches > 0)
      failures.push_back($sformatf("%0d mismatches in %0d checked cycles", mismatches, checked_cycles));
    if (reset_cycles == 0)
      failures.push_back("the stimulus never asserts reset");

    // latency against the interface
    expected_latency = -1;
    if (window_value >= 0) begin
      expected_latency = 4 * window_value + 16;
      $display("WINDOW %0d, so the latency must be %0d cycles", window_value, expected_latency);
      if (latency_count > 0 && (latency_first != expected_latency || latency_max != expected_latency))
        failures.push_back($sformatf("latency %0d to %0d cycles, not 4*WINDOW+16 = %0d",
                                     latency_first, latency_max, expected_latency));
    end else if (latency_count > 0) begin
      expected_latency = latency_max;
    end
    if (latency_count > 0)
      $display("latency %0d cycles over %0d matched words", latency_max, latency_count);

    // Requests old enough to have reached the output must have done so.
    if (expected_latency >= 0) begin
      foreach (read_slots[index])
        if (read_slots[index] + expected_latency < cycle_count)
          violation(read_slots[index], "no read data reached the output for this read");
      foreach (frame_slots[index])
        if (frame_slots[index] + expected_latency < cycle_count)
          violation(frame_slots[index], "no frame start reached the output for this one");
    end

    if (test_name == "workload")
      report_workload();

    // clock-gate checks, which need the gate cells and the window length
    disagreements = gate_window > 0 ? frame_disagreements(gate_window) : 0;
    if (disagreements > 0)
      failures.push_back($sformatf("the frame tracking for the gate checks disagrees with %0d expected words", disagreements));
    if (gates_attached == 0) begin
      $display("clock-gate checks not run: no clock-gate cell reported, because tb/clock_gate_watch.sv is not built in or the netlist has no cell instances");
    end else begin
      combiner_gates = 0;
      for (int stage = 1; stage <= COMBINER_STAGES; stage++)
        combiner_gates += gates_by_role[GATE_COMBINER + stage - 1];
      $display("clock-gate checks ran on %0d gate cells, %0d of them state-register gates and %0d combiner stage gates, with a window of %0d: %0d enables compared, %0d wrong",
               gates_attached, gates_by_role[GATE_ACQUISITION] + gates_by_role[GATE_BACKWARD], combiner_gates, gate_window,
               gate_comparisons + reset_tag_comparisons + stage_tag_comparisons, gate_errors + reset_tag_errors + stage_tag_errors);
      $display("combiner stage gates after reset: %0d enables compared, %0d wrong; against the symbol tag: %0d compared, %0d wrong",
               reset_tag_comparisons, reset_tag_errors, stage_tag_comparisons, stage_tag_errors);
      if (gates_by_role[GATE_ACQUISITION] == 0 || gates_by_role[GATE_BACKWARD] == 0)
        failures.push_back("no state-register gate of the acquisition or backward unit among the clock-gate cells");
      for (int stage = 1; stage <= COMBINER_STAGES; stage++)
        if (gates_by_role[GATE_COMBINER + stage - 1] == 0)
          failures.push_back($sformatf("no gate of combiner stage %0d among the clock-gate cells", stage));
      if (gate_window == 0)
        failures.push_back("the case shows no latency, so the state-register and combiner gates cannot be checked");
      if (gate_window > 0 && (reset_tag_comparisons == 0 || stage_tag_comparisons == 0))
        failures.push_back("the case gives the combiner stage gates no cycle to check after reset or for a slot");
      if (gate_errors > 0)
        failures.push_back($sformatf("%0d clock-gate enables differ from the specification", gate_errors));
      if (reset_tag_errors > 0)
        failures.push_back($sformatf("%0d combiner stage enables on after reset, against the cleared slot tags", reset_tag_errors));
      if (stage_tag_errors > 0)
        failures.push_back($sformatf("%0d combiner stage enables differ from the symbol tag of their slot", stage_tag_errors));
    end

    if (violations > 0)
      failures.push_back($sformatf("%0d interface rule violations", violations));

    foreach (failures[index])
      $display("error: %s", failures[index]);
    if (failures.size() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %s", test_name, failures[0]);
    $finish;
  endtask

  // run one case
  task automatic run_case();
    string problem;
    rst_n = 1'b0;
    in_data = '0;
    in_valid = 1'b0;
    in_type = 1'b0;
    in_frame_start = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Return after each early $finish, because the simulator completes the time step.
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    void'($value$plusargs("cases=%s", case_folder));
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
      return;
    end
    if (period_ns <= 0.0) begin
      $display("BENCH FAIL period_ns %f is not positive", period_ns);
      $finish;
      return;
    end

    // load the case
    load_words({case_folder, "/", test_name, ".stim.hex"}, 9, stimulus, problem);
    if (problem == "")
      load_words({case_folder, "/", test_name, ".expect.hex"}, 20, expectation, problem);
    if (problem == "" && stimulus.size() != expectation.size())
      problem = $sformatf("%0d stimulus words against %0d expected words", stimulus.size(), expectation.size());
    if (problem != "") begin
      $display("BENCH FAIL %s: %s", test_name, problem);
      $finish;
      return;
    end
    cycle_count = stimulus.size();
    symbol_seen = new[cycle_count];

    // plan the clock-gate checks from the case
    in_frame = new[cycle_count];
    edge_after_reset = new[cycle_count];
    acquisition_clocked = new[cycle_count];
    backward_clocked = new[cycle_count];
    track_frames();
    count_edges();
    gate_window = case_window();
    if (gate_window > 0)
      plan_state_clocks(gate_window);
    $display("%s: %0d cycles from %s, clock period %0.3f ns", test_name, cycle_count, case_folder, period_ns);
    case_loaded = 1'b1;
    clock_running = 1'b1;

    // drive a quarter period after each edge, compare a quarter period before it
    #(period_ns / 4.0);
    {rst_n, in_valid, in_type, in_frame_start, in_data} = stimulus[0][35:0];
    for (int cycle = 0; cycle < cycle_count; cycle++) begin
      #(period_ns / 2.0);
      observe(cycle);
      gate_cycle = cycle;
      -> gate_sample;
      @(posedge clk);
      #(period_ns / 4.0);
      if (cycle + 1 < cycle_count)
        {rst_n, in_valid, in_type, in_frame_start, in_data} = stimulus[cycle + 1][35:0];
      if ((cycle + 1) % 25000 == 0)
        $display("%s: cycle %0d of %0d, %0d mismatches", test_name, cycle + 1, cycle_count, mismatches);
    end

    conclude();
  endtask

  initial
    run_case();

endmodule
