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

# Last clk cycle of each reset's minimum, by the clock port of its domain. axil_clk runs at half the rate.
LAST_RESET_CYCLE = {"clk": RESET_CYCLES - 1, "axil_clk": 2 * RESET_CYCLES - 1}
RESETS = {"clk": "rst_n", "axil_clk": "axil_rst_n"}
PASS_THROUGH = {"BUF", "HB", "INV", "CKINVDC"}


class Hierarchy:
    """Connectivity of every module, with the nets that submodule outputs drive."""

    def __init__(self, designs):
        self.designs = designs
        self.wiring = {}
        self.from_below = {}

    def module(self, name):
        if name not in self.wiring:
            module = self.designs[name]
            wiring = netlist.Connectivity(module, netlist.kit_outputs(module))
            below = {}
            for instance in module.instances:
                inner = self.designs.get(instance.master)
                if inner is None:
                    continue
                for port, (direction, width) in inner.ports.items():
                    if direction != "output" or port not in instance.pins:
                        continue
                    nets = netlist.connection_bits(instance.pins[port], width)
                    if nets is None:
                        sys.exit(f"{name}: cannot read the connection of {instance.name}/{port}")
                    for index, net in enumerate(nets):
                        below[wiring.resolve(net)] = (instance, f"{port}[{index}]" if width > 1 else port)
            self.wiring[name] = wiring
            self.from_below[name] = below
        return self.wiring[name], self.from_below[name]

    def clock_port(self, stack, net):
        """The top's clock port behind a clock pin, climbing out of submodules through their ports."""
        module = stack[-1][0]
        root = self.module(module)[0].clock_root(net)
        while root is not None and len(stack) > 1:
            instance = stack.pop()[1]
            parent = stack[-1][0]
            connection = instance.pins.get(root)
            nets = netlist.connection_bits(connection, 1) if connection else None
            root = self.module(parent)[0].clock_root(nets[0]) if nets else None
        return root

    def source(self, top, net):
        """What a net of the top carries: the clock port of the flop that drives it through buffers and
        inverters, 'tied' for a constant, or None."""
        stack = [(top, None)]
        for _ in range(100000):
            module = stack[-1][0]
            wiring, below = self.module(module)
            net = wiring.resolve(net)
            if re.fullmatch(r"1'b[01]", net):
                return "tied"
            if net in below:
                instance, port = below[net]
                stack.append((instance.master, instance))
                net = port
                continue
            if net not in wiring.driver:
                return None
            instance, _ = wiring.driver[net]
            family = netlist.kind(instance.master)
            if family.startswith("TIE"):
                return "tied"
            if family in PASS_THROUGH and "A" in instance.pins:
                net = instance.pins["A"]
                continue
            if "CLK" in instance.pins and family != "ICG":
                return self.clock_port(stack, instance.pins["CLK"])
            return None
        return None


def first_known_cycles(designs, top, ports, name):
    """The first cycle at which each bit of a scan output must be known, from the clock of its chain end.
    A tied bit is judged by the core reset, the shortest."""
    width = ports[name][1]
    hierarchy = Hierarchy(designs)
    cycles = []
    for index in range(width):
        bit = f"{name}[{index}]" if width > 1 else name
        source = hierarchy.source(top, bit)
        clock = "clk" if source == "tied" else source
        if clock not in LAST_RESET_CYCLE or RESETS[clock] not in ports:
            sys.exit(f"{top}: cannot classify {bit}, its driver leads to {source or 'no flop or tie cell'}")
        cycles.append((source, LAST_RESET_CYCLE[clock]))
    return cycles


def testbench(top, ports, bit_domains, path):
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
    # A scan output is judged bit by bit, each by the reset of its chain's clock.
    for name, (direction, width) in ports.items():
        if direction != "output" or not CONTROL.search(name):
            continue
        if name in bit_domains:
            samples = [(f"{name}[{index}]" if width > 1 else name, cycle) for index, (_, cycle) in enumerate(bit_domains[name])]
        else:
            samples = [(name, LAST_RESET_CYCLE["axil_clk" if name.startswith("s_axil_") else "clk"])]
        for sample, last_reset_cycle in samples:
            lines.append(f"      if (cycle >= {last_reset_cycle} && (^{sample}) === 1'bx) begin")
            lines.append(f'        $display("UNKNOWN {sample} %b at cycle %0d", {sample}, cycle);')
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

    # Scan chain ends by clock
    bit_domains = {name: first_known_cycles(designs, args.top, ports, name) for name in watched if name == "scan_out"}
    for name, domains in bit_domains.items():
        groups = {}
        for index, (clock, cycle) in enumerate(domains):
            groups.setdefault((clock, cycle), []).append(str(index))
        print(f"{name} bits by clock: " + ", ".join(f"{clock} {' '.join(bits)} from cycle {cycle}" for (clock, cycle), bits in groups.items()))
    testbench(args.top, ports, bit_domains, work / "xcheck_tb.v")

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
