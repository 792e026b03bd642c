# SMB 3.1.1 transmit encryption engine

This repository holds the transmit encryption engine of a storage NIC: it takes SMB 3.1.1 messages from host DMA,
builds the 52-byte transform header, encrypts with AES-128-GCM or AES-256-GCM and emits TCP segments, with a patch
record that carries each message's tag to the transmit buffer. It is built in ASAP7 at 1.1 GHz as four identical lane
partitions (`gcm_lane`: AES round datapath, key expander, GHASH, counter and staging) under a top (`gcm_engine`:
dispatcher, connection state, key and tag stores, header builder, output merge and AXI4-Lite registers).
One engine serves a pair of 10 GbE ports.

![Lane routed in run lane-10, supply nets hidden: register files on the side edges, the top's M6 bands across, the port edge at the bottom](runs/gcm_lane_final.png)

The design is **not signed off**. Both levels are routed to GDS in a first pass with the router's violations left
in, and each has a full sign-off report of every check in both modes: the lane of run lane-10, and the engine of run
engine-11 with lane-10's layout in its GDS. Every failing item is listed in `signoff/pending`.

## Targets and results

Figures are from the runs named in `runs/runs.csv`; the commit is the one that produced them. Placed timing is
with ideal clocks and placement parasitics, so it is an estimate until the routed sign-off run.

| target (requirements) | limit | measured | run, commit |
|---|---|---|---|
| Throughput, AES-128, cycles per block per lane | at most 10 | 10.00 | `+test=stream128`, 11d28dc |
| Throughput, AES-256, cycles per block per lane | at most 14 | 14.00 (14.00 to 14.01 over six seeds) | `+test=virus`, 11d28dc |
| Payload rate per engine, AES-128 / AES-256 (for information) | 56 / 40 Gb/s of blocks | 55.5 / 39.3 Gb/s of payload (J0 and shared counter blocks make the gap) | same runs |
| State hand-off without contention | at most 8 cycles | 6 | `+test=handoff`, 11d28dc |
| Bench, coverage | all runs pass, 90% lines and branches | 12 of 12 pass, 99.9% lines, 98.6% branches | signoff function group, 11d28dc |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | engine 29 / 20, lane 27 / 19 | signoff mutants, 11d28dc |
| Core clock at SS, setup | 909 ps | lane -78.2 ps, engine -114.3 ps (sign-off, func, routed) | lane-10, d93c742; engine-11 with lane-10, 6d8d5b2 |
| Hold at FF, skew within the lane | met, 80 ps | lane hold -0.26 ps, engine -11.5 ps (sign-off); lane skew 109.0 ps at SS and 71.7 ps at FF (own script, sign-off parasitics) | lane-10, d93c742; engine-11 with lane-10, 6d8d5b2 |
| Skew through the hierarchy | 100 ps | clk 260.8 ps at SS; axil_clk 108.2 ps at SS (own flat timing) | lane-10, d93c742; engine-11 with lane-10, 6d8d5b2 |
| Lane cells | about 22,000 | 35,481 at synthesis, 38,428 routed | lane-10, d93c742 |
| Top cells (lanes and macros apart) | about 13,600 | 37,186 logic cells at synthesis (48,663 placed before the trim) | signoff size, 4ddcde2; engine-5, b11d716 |
| SRAM macros | 23 | 23 (16 x 64x64, 7 x 256x128) | |
| Lane outline, utilization | 1.2:1, 53% | 120.96 x 101.52 um (1.19:1), sized at 53%, 64.2% routed | lane-9, 9c856c0 |
| Channels | at most 12 um | 5.33 um between lanes, 2.16 um to the spine (own script) | engine-11, c5dc6a7 |
| Lane M6 kept for the top | a third | 33.3% | lane-6, b11d716 |
| SLVT share | at most 25% | lane 0.2% routed, engine 2.6% routed (own script) | lane-10, d93c742; engine-11, c5dc6a7 |
| Static IR at virus power, lane / top | 0.8% / 1.6% | lane 0.557% (sign-off); top 2.91% (sign-off, VSS at u_lane0) | lane-10, d93c742; engine-11 with lane-10, 6d8d5b2 |
| Sign-off | SIGNOFF PASS at both levels | lane SIGNOFF OPEN: 54 router markers and 2 shorts, 2 DRC markers, 2 LVS shorts, setup -78.2 ps, 12 slew pins, one port buffer; engine SIGNOFF OPEN: 350 DRC markers inside the lanes, 13 LVS shorts, 36 router markers and 17 shorts, the lane's abstract changed since the layout, setup -114.3 ps, hold -11.5 ps, port skew, 76 slew pins, 16 port buffers, IR, levels | lane-10, d93c742 (sign-off at f2e26b5); engine-11 with lane-10, 6d8d5b2 (sign-off at f2e26b5) |

## Status

Closed: the specification, interface and review table (`doc/`), the reference model checked against typed-in NIST
vectors and an independent AES-GCM, the Murphi models of segment ordering (no error, hand-off 6 cycles), the full RTL
at full size with 23 macros, the testbench with twelve runs, coverage and mutants in CI, constraints by mode, and both
levels placed at 909 ps within 5% of the period at SS.

First full pass to GDS (runs lane-10 and engine-11, the engine's GDS carrying lane-10):

- Lane: pins spread evenly over the port edge, a buffer on each input that reaches logic, `scan_out` drivers placed
  before the global route (`runs/lane_pin_spread.rst`), global route without overflow at -13.0 ps. Run lane-10 takes
  the detailed route to its twentieth iteration (4 h 17 min on twelve threads), which leaves 55 violations against
  the 9,117 of the three-iteration route of lane-9; all but two lie between a signal and a supply net in the port
  fan-out (`runs/lane_route.rst`). Sign-off is OPEN on routing (54 markers, 2 shorts), drc (2 markers), lvs
  (2 shorts), slack (setup -78.2 ps on the ring write-data path) and electrical (12 slew pins, one port buffer)
  (`runs/lane_signoff.rst`); a second run with the RTL's assertions from the first reset repeated every figure. The
  ECO round on this lane (run lane-11) was stopped in its route, bounded at five iterations, at 1,928 violations
  after the third; nothing of it was kept. Its repair had met setup mostly by threshold-voltage swaps, and a trial
  of those swaps alone takes setup from -78.2 to +20.1 ps with no cell moved or added and no new route
  (`runs/lane_eco.rst`).
- Engine: run engine-10 has interface bands of 44.4 um and places the top's cells at a lower density
  (`runs/engine_spine_bands.rst`); its detailed route converges to 105 violations in five iterations
  (`runs/engine_route.rst`). The ECO round on its routes (`flow/gcm_engine/eco.tcl`, run engine-11) repairs slew,
  buffers the resets and the gate-driven outputs, repairs setup with a 20 ps margin and hold with delay cells, and
  routes the changed nets to 697 violations (`runs/engine_eco.rst`). Hold at FF came from -30.6 to -11.5 ps and the
  slew misses from 295 pins to 74, but setup went from -82.8 to -113.6 ps: the merge's select path starts with
  66.6 ps of negative skew and a repair clone on a long wire, and the payload inputs carry two delay cells where one
  would hold. The make flow finishes the engine from the ECO round.
- Engine GDS: the lane and the top name a generated via alike (`VIA45_1_2_58_58`, 120 x 96 nm of M4 in the lane,
  104 x 24 nm in the top), and the merge by cell name gave the top's via the lane's pad too, at every M2-to-M5 stack
  of the top grid. That made the drc check's 39,244 M4 width markers of engine-11, and under it the lvs check outgrew
  the machine in every attempt. The merge now takes a copy of the lane's GDS whose own cells carry a prefix
  (`scripts/gds_prefix.py`); the engine's GDS was streamed again from engine-11's database with lane-10's layout.
- Engine sign-off (`runs/engine_signoff.rst`): one full run on that GDS ends with SIGNOFF OPEN, 20 checks passing
  (57 minutes on twelve cores). Lvs reports for the first time: 13 shorts, the router's, with opens, ports and the
  rest passing. Drc has 350 markers left, all inside the lanes, where the lane's register-file grid puts a 96 nm M4
  pad on the register files' supply bars (the lane's own run sampled none of those windows). Gatesim passes now that
  the lane's assertions start at the first reset. Routing (36 markers, 17 shorts, no opens), slack (setup -114.3 ps,
  hold -11.5 ps), clocks, electrical (76 slew pins, the 16 scan ports without a buffer), ir and levels are open, and
  macros too: the engine was made with lane-9's abstract, whose obstructions end 0.102 um short of lane-10's.
- Own checks on the final databases of runs lane-10 and engine-11, with the parasitics and drop analysis of the last
  sign-off runs:
  the scan shift runs through every chain of both levels; skew inside the lane 109.0 ps at SS (limit 80 ps) and through the
  hierarchy 260.8 ps (limit 100 ps); flat setup -115.6 ps and hold -34.6 ps; SLVT 0.2% and 2.6%; channels 5.33 and
  2.16 um; drop at the clock cells through both levels up to 4.00% at 1.25 times virus power (limit 2.0%, maps in
  `runs/ir_maps/`). The reset check, which `make check-reset` now also runs on the final netlists, finds `scan_out`
  unknown after reset at both levels, since the last flop of each chain has no reset. The engine of this pass was
  placed and routed against lane-9's views; lane-10 has the same pins.

Open:

- No level passes sign-off; `signoff/pending` lists every failing item of both levels' runs and the open items of
  the project's own checks. Closure needs the ECO round carried through on both levels and signed off (threshold
  swaps now keep their wires, and the port-buffer step counts a block pin as logic, as sign-off does), port
  registers of one port on one clock branch and the merge's select register with its output registers in the top's
  tree, a lane build from the changed RTL and grid (the register-file via now has one cut and a 24 nm M4 pad), and
  the engine rebuilt against the final lane's views.
- Cell counts are well above the requirements' figures (lane 35,481 against about 22,000, top 37,186 logic cells
  against about 13,600). The registered lane ports, the lane's job, key and state registers and the 20-block keystream
  queue that the virus throughput needs account for most of it (`runs/lane_first_synthesis.rst`,
  `runs/engine_first_synthesis.rst`).
- Five mutants survive that no port can show (`runs/function_mutants.rst`).

## RTL freeze

The RTL is frozen at commit 4ddcde2. A later RTL change needs a reason from a report, a review finding or a failing
test, named in its commit message. Changed since: e6b6aa3, each lane's `ct_beat` registered before the dispatcher's
backlog count (reason: `runs/engine_trial_tree.rst`, -78.7 ps) and the state and key answer check started at the
first reset (reason: the lane's gate-level simulation, `runs/lane_signoff.rst`); f2e26b5, the lane's three
assertions started at the first reset (reason: the engine's gate-level simulation with seed 3,
`runs/engine_signoff.rst`). The lane of this pass was synthesized from the RTL before f2e26b5; the change touches
only assertions, which synthesis ignores, and sign-off's equivalence checks pass on it, but a new synthesis gives
another netlist, so `make` builds the lane afresh.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` the macro models |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model; `model/murphi/` the Murphi models of segment ordering |
| `tests/cases/` | typed-in AES and GCM vectors and model traffic |
| `constraints/` | SDC by level and mode (`func`, `shift`) and for the flow |
| `flow/` | Tcl flow: synthesis, floorplan, power grid, placement, clock tree and ECO for each level |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, integration notes and the design review |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS counts as signed off),
Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, the ORFS asap7 platform in
`$FLOW_HOME`, Python 3 with pytest and cryptography, and rumur for `make model`.

## Test command

`.ci/run` installs what it uses and runs

    make ci THREADS=8

which runs the reference model's tests, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the
lane from RTL through global placement with the floorplan and scan check, and `signoff run --early` on both levels.
`make model` runs the Murphi models (outside CI, about seven minutes). `make signoff` rebuilds every level and runs the
full sign-off with the project's own checks.
