#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import netlist

MACRO_MODELS = ["rtl/models/fakeregfile_64x64.sv", "rtl/models/fakeram_256x128.sv"]
CONTROL = re.compile(r"(valid|ready|last|resp)$|^scan_out$")
RESET_CYCLES = 4      # minimum reset, in cycles of its own clock
IDLE_CYCLES = 400     # clk cycles watched after the core reset ends


def testbench(top, ports, path):
    """clk at 1.1 GHz and axil_clk at half of it, rising together. Each reset is held for its minimum
    length from an all-X start, and every control output is sampled at each falling edge of clk."""
    lines = ["`timescale 1ns/1ps", "module xcheck_tb;"]
    for name, (direction, width) in ports.items():
        lines.append(f"  reg {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
    connections = ", ".join(f".{name}({name})" for name in ports)
    lines += [f"  {top} dut ({connections});", "  integer cycle;", "  integer unknown;", "  initial begin", "    unknown = 0;"]

    # Idle inputs: nothing offered, every sink ready.
    for name, (direction, width) in ports.items():
        if direction == "input":
            lines.append(f"    {name} = {1 if name.endswith('ready') or name.endswith('rst_n') else 0};")
    lines += ["    #0.1;", "    rst_n = 0;"]
    if "axil_rst_n" in ports:
        lines.append("    axil_rst_n = 0;")

    lines.append(f"    for (cycle = 0; cycle < {2 * RESET_CYCLES + IDLE_CYCLES}; cycle = cycle + 1) begin")
    lines.append("      #0.3545;")
    lines.append("      clk = 1;" + (" if (cycle % 2 == 0) axil_clk = 1;" if "axil_clk" in ports else ""))
    lines.append("      #0.4545;")
    lines.append("      clk = 0;" + (" if (cycle % 2 == 1) axil_clk = 0;" if "axil_clk" in ports else ""))
    lines.append("      #0.1;")

    # A reset is released after its fourth rising edge. Its outputs are known from then on.
    for name, (direction, width) in ports.items():
        if direction != "output" or not CONTROL.search(name):
            continue
        last_reset_cycle = 2 * RESET_CYCLES - 1 if name.startswith("s_axil_") else RESET_CYCLES - 1
        lines.append(f"      if (cycle >= {last_reset_cycle} && (^{name}) === 1'bx) begin")
        lines.append(f'        $display("UNKNOWN {name} %b at cycle %0d", {name}, cycle);')
        lines.append("        unknown = unknown + 1;")
        lines.append("      end")
    lines.append(f"      if (cycle == {RESET_CYCLES - 1}) rst_n = 1;")
    if "axil_rst_n" in ports:
        lines.append(f"      if (cycle == {2 * RESET_CYCLES - 1}) axil_rst_n = 1;")
    lines += ["    end", '    $display("UNKNOWN SAMPLES %0d", unknown);', "    $finish;", "  end", "endmodule"]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Four-state check that no control output is unknown after the minimum reset.")
    parser.add_argument("top", help="gcm_lane or gcm_engine")
    parser.add_argument("netlists", nargs="+", help="synthesized netlists, the top's first")
    parser.add_argument("--work", default="build/checks/xcheck")
    args = parser.parse_args()
    work = Path(args.work) / args.top
    work.mkdir(parents=True, exist_ok=True)

    designs = netlist.read(args.netlists)
    masters = {instance.master for module in designs.values() for instance in module.instances}
    netlist.kit_models(masters, work)
    ports = designs[args.top].ports
    watched = [name for name, (direction, _) in ports.items() if direction == "output" and CONTROL.search(name)]
    if not watched:
        sys.exit(f"{args.top}: no control outputs found")
    testbench(args.top, ports, work / "xcheck_tb.v")

    # Icarus 13 takes neither the RTL's packages nor some of its array ports, so the netlists stand in.
    files = [work / "cells.v", work / "gates.v", *MACRO_MODELS, *args.netlists, work / "xcheck_tb.v"]
    subprocess.run(["iverilog", "-g2012", "-o", str(work / "xcheck.vvp"), "-s", "xcheck_tb", *map(str, files)], check=True)
    run = subprocess.run(["vvp", "-n", str(work / "xcheck.vvp")], capture_output=True, text=True, check=True)
    (work / "xcheck.log").write_text(run.stdout)

    reports = [line for line in run.stdout.splitlines() if line.startswith("UNKNOWN ") and "SAMPLES" not in line]
    total = re.search(r"UNKNOWN SAMPLES (\d+)", run.stdout)
    if total is None:
        sys.exit(f"{args.top}: the simulation did not finish; see {work / 'xcheck.log'}")
    first = {}
    for line in reports:
        name = line.split()[1]
        first.setdefault(name, line)
    for line in first.values():
        print(line)
    print(f"{args.top}: {len(watched)} control outputs watched for {IDLE_CYCLES} cycles, {total[1]} unknown samples")
    print("RESET X CHECK", "FAILED" if int(total[1]) else "PASSED")
    return 1 if int(total[1]) else 0


if __name__ == "__main__":
    sys.exit(main())
