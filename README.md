# SMB 3.1.1 transmit encryption engine

This repository holds the transmit encryption engine of a storage NIC. It takes SMB 3.1.1 messages from host DMA,
builds the 52-byte transform header, encrypts with AES-128-GCM or AES-256-GCM and emits TCP segments, with a patch
record that carries each message's tag to the transmit buffer. It is built in ASAP7 at 1.1 GHz as four identical lane
partitions (`gcm_lane`: AES round datapath, key expander, GHASH, counter and staging) under a top (`gcm_engine`:
dispatcher, connection state, key and tag stores, header builder, output merge and AXI4-Lite registers).
One engine serves a pair of 10 GbE ports.

![Engine of run engine-11b, routed, with the layout of lane-10 in the four lanes and the top's spine between them](runs/gcm_engine_final.png)

**The design is not signed off.** Both levels are routed to GDS and end their full sign-off runs with SIGNOFF OPEN:
the lane of run lane-10, and the engine of run engine-11b (engine-11 streamed again with lane-10's layout). Every
failing item is listed in `signoff/pending`. Release 1.0 has not been made.

## Targets and results

Each figure names its run (`runs/runs.csv`) and the commit that holds it. The sign-off of lane-10 ran at f2e26b5 and
was recorded at 56d5dfc, and that of engine-11b at 56d5dfc (`runs/signoff.csv`). Own checks are the project's
scripts (`mk/checks.mk`).

| target (requirements) | limit | measured | run, commit |
|---|---|---|---|
| AES-128, cycles per block per lane | at most 10 | 10.00 | engine-11b, 56d5dfc |
| AES-256, cycles per block per lane | at most 14 | 14.00 | engine-11b, 56d5dfc |
| Payload rate per engine, AES-128 / AES-256 (for information) | 56 / 40 Gb/s of blocks | 55.51 / 39.34 Gb/s of payload | engine-11b, 56d5dfc |
| State hand-off without contention | at most 8 cycles | 6 | engine-11b, 56d5dfc |
| Coverage, lines and branches | 90% | 99.9% and 98.6% | engine-11b, 56d5dfc |
| Mutants caught, all and control | 85% and 70% | 93% (28 of 30) and 100% (20 of 20) | engine-11b, 56d5dfc |
| Setup at SS, 1.1 GHz | 0 ps | lane -78.2 ps, engine -114.3 ps | lane-10 at f2e26b5, engine-11b at 56d5dfc |
| Hold at FF | 0 ps | lane -0.26 ps, engine -11.5 ps | lane-10 at f2e26b5, engine-11b at 56d5dfc |
| Skew within the lane | 80 ps | 109.0 ps at SS, 71.7 ps at FF (own check) | lane-10, 56d5dfc |
| Skew through the hierarchy | 100 ps | `clk` 303.9 ps and `axil_clk` 108.2 ps, both at SS (own flat timing, both sides of every boundary net annotated) | lane-10 and engine-11b, d1c8cf0 |
| Skew at the engine's port registers | 45.5 ps | 51.2 ps at SS | engine-11b, 56d5dfc |
| Lane cells | about 22,000 | 35,481 synthesized, 38,428 routed | lane-10, f2e26b5 |
| Top cells, lanes and macros apart | about 13,600 | 36,936 logic cells synthesized | engine-11b, 56d5dfc |
| SRAM macros | 23 | 23 (16 of 64x64, 7 of 256x128) | engine-11b, 56d5dfc |
| Lane outline | 1.2:1 at 53%, at most 12,300 um2 | 120.96 x 101.52 um (12,280 um2), 64.2% routed in lane-9, whose placement lane-10 routes | lane-10 at f2e26b5, lane-9 at 9c856c0 |
| Channels | at most 12 um | 5.33 um between lanes, 2.16 um to the spine (own check) | engine-11, c5dc6a7 |
| Lane M6 tracks kept for the top | a third | 33.3% | lane-6, b11d716 |
| SLVT share | at most 25% | lane 0.2%, engine 2.6% (own check) | lane-10 and engine-11, 56d5dfc |
| Power at virus (for information) | | engine 250.0 mW, lane 44.09 mW | engine-11b, 56d5dfc, and lane-10, f2e26b5 |
| Static IR at virus power, lane / top | 0.8% / 1.6% | lane 0.557%, top 2.91% (VSS at `u_lane0`) | lane-10 at f2e26b5, engine-11b at 56d5dfc |
| Drop at clock cells through both levels, 1.25 x virus | 2.0% | 4.00% (own check) | lane-10 and engine-11, 56d5dfc |
| Sign-off | SIGNOFF PASS at both levels | lane OPEN (22 passed), engine OPEN (20 passed) | lane-10 at f2e26b5, engine-11b at 56d5dfc |

## Status

Closed:

- Specification, interface, integration notes and review table (`doc/`).
- Reference model checked against typed-in NIST vectors and an independent AES-GCM, and the Murphi models of
  segment ordering (no error, hand-off 6 cycles).
- Full RTL at full size with its 23 macros, the self-checking testbench with twelve runs, coverage and mutants in CI.
- Constraints by mode (`func`, `shift`), and both levels routed to GDS with hand-off views (`make handoff`).
- At sign-off: bench, gate-level simulation, equivalence with the synthesized netlist and the RTL, structure,
  crossings, placement, grid, power, corners, parasitics, constraints and exceptions pass at both levels. The scan
  shift passes through every chain.

Open, as listed in `signoff/pending`:

- Routing, DRC and LVS: the lane has 54 router markers and 2 shorts in its port fan-out, 2 DRC markers and 2 LVS
  shorts. The engine has 36 router markers and 17 shorts at the macros' read-data pins, 13 LVS shorts, and 350 DRC
  markers at the lanes' register-file grid (fixed in the lane's grid for its next build).
- Timing: setup and hold above, 76 slew pins and one capacitance pin at the engine, 12 slew pins at the lane, port
  buffers (the lane's `pay_data[19]`, the engine's 16 scan ports), the engine's port skew, lane skew, skew through
  the hierarchy and flat timing.
- Power grid: the engine's IR drop and the drop at the clock cells.
- The engine was made with lane-9's abstract (`macros`), and the engine's `levels` check waits for the lane's pass.
- `scan_out` is unknown after reset at both levels.
- Five mutants that no port can show (`runs/function_mutants.rst`).

Changed in the flow since those runs, and not yet carried through sign-off: the lane's pins between its M5 supply
pairs and a lighter grid under its port fan-out (run lane-12), a lane tree with clock gates cloned by location
(78.7 ps at SS on placement, run lane-13-cts), scan chains that end on reset registers (the reset check passes on
lane-13's tree), an abstract that follows the outline alone, an ECO round that keeps its wires (run lane-11b), flat
timing with both sides of every boundary net, the top's grid with M7 straps of the lanes' own (run engine-12g, drop
estimated at placement only), and the top's clock trunk with its port registers at their pins (run engine-12t, tree
stage only: its timing repair made no progress and its global route was stopped, so the top's flow does not yet run
past the tree).
The lane rebuilt with these changes (run lane-13) left 16 router violations after six iterations of its detailed route
(2 h 21 min), against 695 in lane-10, and was not finished (`runs/lane_route.rst`).

The runs that led here are recorded in `runs/`.

## RTL freeze

The RTL is frozen at commit 4ddcde2, and a later change needs a reason from a report, a review finding or a failing
test, named in its commit message. Since then e6b6aa3 registers each lane's `ct_beat` before the dispatcher's
backlog count and starts the state and key answer check at the first reset, and f2e26b5 starts the lane's three
assertions at the first reset. The lane of this pass was synthesized before f2e26b5, so `make` builds it afresh.

## Commands

| command | what it does |
|---|---|
| `make ci THREADS=8` | the landing check: model tests, bench, coverage and mutants at both levels, the lane through global placement with its floorplan and scan check, and `signoff run --early` on both levels |
| `make model` | the Murphi models of segment ordering, outside CI (about seven minutes) |
| `make signoff` | rebuilds every level to GDS (the top placed and routed beside the lane's route), runs the full sign-off of the lane beside the top's layout and then of the engine, collects the hand-off views and runs the project's own checks; stage times go to `build/stage_times.log` |
| `make handoff` | collects GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of both modes for each level in `build/handoff/`, lists them with their sizes, and fails on a missing or empty file or on a view newer than its level's sign-off run |

`make handoff` takes the views of the last build and its sign-off run and does not rebuild a layout.

## Test command

`.ci/run` installs what it uses and runs

    make ci THREADS=8

## Tools

The project's sign-off is the installed `signoff` command, and only SIGNOFF PASS counts as signed off. The flow
needs Yosys with read_slang, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, the ORFS asap7 platform in
`$FLOW_HOME`, Python 3 with pytest and cryptography, and rumur for `make model`.

## Release

No release has been made. The design is not signed off, and release 1.0 waits for one clean rebuild that passes
sign-off at both levels.
