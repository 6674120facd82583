#!/usr/bin/env python3
# Control outputs known after reset, four-state

import argparse
import json
import pathlib
import re
import subprocess
import sys

BENCH = """\
`timescale 1ns/1ps
module reset_x_tb;
  localparam int DEPTH = {depth};

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_type = 1'b0;
  logic in_frame_start = 1'b0;
  logic [31:0] in_data = '0;
  wire out_valid;
  wire out_type;
  wire out_frame_start;
  wire [74:0] out_llr;
  wire [7:0] scan_out;
  logic [35:0] stimulus [0:DEPTH];
  logic [79:0] expected [0:DEPTH];
  int cycles;
  int checked = 0;
  int unknown = 0;

  limonite_map dut (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out),
    .in_data(in_data), .in_valid(in_valid), .in_type(in_type), .in_frame_start(in_frame_start),
    .out_valid(out_valid), .out_type(out_type), .out_frame_start(out_frame_start), .out_llr(out_llr)
  );

  always #5 clk = ~clk;

  initial begin
    $readmemh("{stimulus}", stimulus);
    $readmemh("{expected}", expected);
    cycles = stimulus[0];
    $display("reset_x: %0d cycles from {stimulus}", cycles);

    // Sample the outputs where the receiver would, just before each rising edge, then drive the next word
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (expected[cycle + 1][79]) begin
        checked++;
        if ((^{{out_valid, out_type, out_frame_start, scan_out}}) === 1'bx) begin
          if (unknown < 10)
            $display("unknown at cycle %0d: out_valid %b out_type %b out_frame_start %b scan_out %b",
                     cycle, out_valid, out_type, out_frame_start, scan_out);
          unknown++;
        end
      end
      {{rst_n, in_valid, in_type, in_frame_start, in_data}} = stimulus[cycle + 1];
      if (cycle % 200 == 0)
        $display("reset_x: cycle %0d", cycle);
    end
    $display("reset_x: %0d cycles checked, %0d with an unknown control output", checked, unknown);
    $finish;
  end
endmodule
"""

CONTROL_OUTPUTS = "out_valid, out_type, out_frame_start and scan_out"


def fail(message):
    print(f"FAIL reset x: {message}")
    sys.exit(1)


def plant_unknown(netlist, planted, port):
    """Copy a netlist with the input of the cell that drives an output port tied to x."""
    text = pathlib.Path(netlist).read_text()
    statements = text.split(";")
    for index, statement in enumerate(statements):
        if re.search(r"\.\w+\(\s*" + re.escape(port) + r"\s*\)", statement) and re.match(r"\s*\w+_ASAP7_75t_\w+\s", statement):
            changed = re.sub(r"\.A\([^)]*\)", ".A(1'bx)", statement, count=1)
            if changed != statement:
                statements[index] = changed
                pathlib.Path(planted).write_text(";".join(statements))
                print(f"planted: the driver of {port} reads x in {planted}")
                return
    fail(f"no buffer drives {port} in {netlist}")


def simulate(label, sources, args, work):
    """Build and run the bench on one design; return the number of checked and unknown cycles."""
    work.mkdir(parents=True, exist_ok=True)
    depth = int(pathlib.Path(args.stimulus).read_text().split()[0], 16)
    bench = work / "reset_x_tb.sv"
    bench.write_text(BENCH.format(depth=depth, stimulus=pathlib.Path(args.stimulus).resolve(),
                                  expected=pathlib.Path(args.expected).resolve()))
    print(f"reset_x: building the {label} with Icarus")
    build = subprocess.run(["iverilog", "-g2012", "-o", str(work / "reset_x.vvp"), "-s", "reset_x_tb", str(bench), *sources],
                           capture_output=True, text=True)
    (work / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode:
        print(build.stderr[-2000:])
        fail(f"the {label} bench did not build, see {work / 'build.log'}")
    run = subprocess.run(["vvp", "-n", str(work / "reset_x.vvp")], capture_output=True, text=True)
    (work / "run.log").write_text(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith("unknown at"):
            print(f"  {label}: {line}")
    found = re.search(r"reset_x: (\d+) cycles checked, (\d+) with an unknown control output", run.stdout)
    if run.returncode or not found:
        print(run.stdout[-2000:])
        fail(f"the {label} simulation did not finish, see {work / 'run.log'}")
    checked, unknown = int(found.group(1)), int(found.group(2))
    print(f"{'pass' if checked and not unknown else 'FAIL'} {label}: {checked} cycles checked after reset, "
          f"{unknown} with an unknown control output")
    return checked, unknown


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation from reset with unwritten SRAMs")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", help="cell models under the flavours' names")
    parser.add_argument("--stimulus")
    parser.add_argument("--expected")
    parser.add_argument("--work")
    parser.add_argument("--skip-rtl", action="store_true")
    parser.add_argument("--plant-unknown", metavar="PORT")
    parser.add_argument("--planted")
    args = parser.parse_args()

    if args.plant_unknown:
        plant_unknown(args.netlist, args.planted, args.plant_unknown)
        return

    # The SRAM models start with every word unknown, as unwritten memory does in four states
    design = json.loads(pathlib.Path("design.json").read_text())
    models = [path for path in design["bench"]["files"] if "/models/" in path]
    rtl = [*design["files"], "tb/models/asap7_icg.sv"]
    for path in [args.netlist, args.cells, args.stimulus, args.expected, *models, *rtl]:
        if not path or not pathlib.Path(path).is_file():
            fail(f"missing {path}")
    work = pathlib.Path(args.work)

    results = {}
    if not args.skip_rtl:
        results["RTL"] = simulate("RTL", [*models, *rtl], args, work / "rtl")
    results["netlist"] = simulate("netlist", [*models, args.cells, args.netlist], args, work / "netlist")
    failed = [label for label, (checked, unknown) in results.items() if not checked or unknown]
    if failed:
        fail(f"{CONTROL_OUTPUTS} are unknown after reset in the {' and the '.join(failed)}")
    print(f"PASS reset x: {CONTROL_OUTPUTS} known in every cycle after reset, in the {' and the '.join(results)}")


if __name__ == "__main__":
    main()
