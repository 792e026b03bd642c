#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import netlist

MACRO_MODELS = ["rtl/models/fakeregfile_64x64.sv", "rtl/models/fakeram_256x128.sv"]
TAIL = 300   # shift cycles beyond the longest chain, so each comparison spans at least this many bits


def testbench(top, ports, clocks, cycles, path):
    """Shift mode with every clock at 100 MHz. Each line printed is one cycle: scan_in as captured at its edge, scan_out after it."""
    lines = ["module scan_tb;"]
    for name, (direction, width) in ports.items():
        lines.append(f"  logic {f'[{width - 1}:0] ' if width > 1 else ''}\\{name} ;")
    connections = ", ".join(f".{name}(\\{name} )" for name in ports)
    lines.append(f"  {top} dut ({connections});")
    lines.append("  initial begin")
    for name, (direction, width) in ports.items():
        if direction == "input":
            value = 1 if name in ("scan_en", "test_mode") or name.endswith("rst_n") else 0
            lines.append(f"    \\{name}  = {value};")
    lines.append(f"    repeat ({cycles}) begin")
    lines.append("      #5;")
    lines.append("      " + " ".join(f"\\{clock}  = 1;" for clock in clocks))
    lines.append("      #5;")
    lines.append("      " + " ".join(f"\\{clock}  = 0;" for clock in clocks))
    lines.append('      $display("SHIFT %b %b", scan_in, scan_out);')
    lines.append("      scan_in = $urandom;")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def simulate(top, files, ports, clocks, cycles, work):
    """Per chain, the bits shifted in and the bits seen at its output, one character a cycle."""
    testbench(top, ports, clocks, cycles, work / "scan_tb.sv")
    build = ["verilator", "--binary", "--timing", "-j", "4", "--x-assign", "unique", "--x-initial", "unique",
             "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_tb",
             "-Mdir", str(work / "obj"), "-o", "scan_tb", *map(str, files), str(work / "scan_tb.sv")]
    result = subprocess.run(build, capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"{top}: verilator failed\n{result.stderr[-3000:]}")

    # Every flop starts at a random value, so an unknown that reaches a chain output breaks the comparison.
    run = subprocess.run([str(work / "obj" / "scan_tb"), "+verilator+rand+reset+2", "+verilator+seed+7"],
                         check=True, capture_output=True, text=True)
    rows = [line.split()[1:] for line in run.stdout.splitlines() if line.startswith("SHIFT ")]
    if len(rows) != cycles:
        sys.exit(f"{top}: the simulation printed {len(rows)} of {cycles} cycles")
    width = ports["scan_in"][1]
    # %b prints bit 0 last.
    shifted = ["".join(row[0][width - 1 - chain] for row in rows) for chain in range(width)]
    seen = ["".join(row[1][width - 1 - chain] for row in rows) for chain in range(width)]
    return shifted, seen


def chain_length(shifted, seen):
    """The number of flops after which the output repeats the input, inverted once for each, or None.
    A bit driven in one cycle is captured at the next edge, and a chain of one flop shows it right after that edge."""
    flipped = shifted.translate(str.maketrans("01", "10"))
    found = [length for length in range(1, len(seen) - TAIL + 1)
             if seen[length - 1:] == (flipped if length % 2 else shifted)[:len(seen) - length + 1]]
    return found[0] if len(found) == 1 else None


def flop_counts(module):
    """Scan flops by the clock port that reaches them, and the flops left out of scan."""
    wiring = netlist.Connectivity(module, netlist.kit_outputs(module))
    counts = {}
    unscanned = []
    for instance in module.instances:
        family = netlist.kind(instance.master)
        if family == "SDFH":
            root = wiring.clock_root(instance.pins["CLK"])
            counts[root] = counts.get(root, 0) + 1
        elif family.startswith(("DFF", "SDF", "DHL", "DLL")) and family != "DFFASRHQN":
            unscanned.append(instance.name)
    return counts, unscanned


def check_level(name, files, expected, ports, clocks, work, failures):
    cycles = max(expected.values()) + TAIL
    shifted, seen = simulate(name, files, ports, clocks, cycles, work)
    lengths = {}
    for chain, length in expected.items():
        found = chain_length(shifted[chain], seen[chain])
        lengths[chain] = found
        if found is None:
            verdict = "FAIL no delay reproduces the input"
        elif found != length:
            verdict = f"FAIL expected {length}"
        else:
            verdict = "ok"
        if verdict != "ok":
            failures.append(f"{name} chain {chain}: {verdict}")
        print(f"{name:10} scan_in[{chain}] -> scan_out[{chain}]  {found if found else '-':>6} flops  {verdict}")
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of the lane and the engine.")
    parser.add_argument("--lane", required=True, help="lane netlist from its placed or final database")
    parser.add_argument("--engine", help="engine netlist from its placed or final database")
    parser.add_argument("--work", default="build/checks/scan")
    args = parser.parse_args()
    work = Path(args.work)
    failures = []

    designs = netlist.read([args.lane] + ([args.engine] if args.engine else []))
    lane = designs["gcm_lane"]
    masters = {instance.master for module in designs.values() for instance in module.instances}
    (work / "lane").mkdir(parents=True, exist_ok=True)
    netlist.kit_models(masters, work)
    cells = [work / "cells.v", work / "gates.v"]

    # LANE
    # Both chains together hold every scan flop of the lane, split in two halves.
    counts, unscanned = flop_counts(lane)
    scan_flops = sum(counts.values())
    if unscanned:
        failures.append(f"gcm_lane: {len(unscanned)} flops without scan, first {unscanned[0]}")
    if set(counts) != {"clk"}:
        failures.append(f"gcm_lane: scan flops by clock port {counts}")
    print(f"gcm_lane   {scan_flops} scan flops")
    expected = {0: scan_flops // 2, 1: scan_flops - scan_flops // 2}
    lane_lengths = check_level("gcm_lane", cells + MACRO_MODELS + [args.lane], expected, lane.ports, ["clk"], work / "lane", failures)

    # ENGINE
    # Chains 0 to 7 run through the lanes, chain 8 holds the top's clk flops and chain 9 its axil_clk flops.
    if args.engine:
        engine = designs["gcm_engine"]
        counts, unscanned = flop_counts(engine)
        if unscanned:
            failures.append(f"gcm_engine: {len(unscanned)} flops without scan, first {unscanned[0]}")
        if set(counts) - {"clk", "axil_clk"}:
            failures.append(f"gcm_engine: scan flops by clock port {counts}")
        print(f"gcm_engine {counts.get('clk', 0)} scan flops on clk, {counts.get('axil_clk', 0)} on axil_clk")
        expected = {2 * index + chain: lane_lengths[chain] or expected[chain] for index in range(4) for chain in (0, 1)}
        expected[8] = counts.get("clk", 0)
        expected[9] = counts.get("axil_clk", 0)
        (work / "engine").mkdir(exist_ok=True)
        check_level("gcm_engine", cells + MACRO_MODELS + [args.lane, args.engine], expected, engine.ports,
                    ["clk", "axil_clk"], work / "engine", failures)

    for failure in failures:
        print("FAIL", failure)
    print("SCAN SHIFT", "FAILED" if failures else "PASSED")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
