# SMB 3.1.1 transmit encryption engine

This repository holds the transmit encryption engine of a storage NIC: it takes SMB 3.1.1 messages from host DMA,
builds the 52-byte transform header, encrypts with AES-128-GCM or AES-256-GCM and emits TCP segments, with a patch
record that carries each message's tag to the transmit buffer. It is built in ASAP7 at 1.1 GHz as four identical lane
partitions (`gcm_lane`: AES round datapath, key expander, GHASH, counter and staging) under a top (`gcm_engine`:
dispatcher, connection state, key and tag stores, header builder, output merge and AXI4-Lite registers).
One engine serves a pair of 10 GbE ports.

![Lane routed in run lane-9, supply nets hidden: register files on the side edges, the top's M6 bands across, the port edge at the bottom](runs/gcm_lane_final.png)

The design is **not signed off**. Both levels are routed to GDS in a first pass with the router's violations left
in. The lane has a full sign-off report in both modes. The engine has a report for every check but routing and lvs:
its full run was stopped by the kernel for memory, levels and goals were then reported by a run of their own, and
runs of routing alone and of lvs alone outgrew the memory again with signoff 1.6d. Every failing or unreported item
is listed in `signoff/pending`.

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
| Core clock at SS, setup | 909 ps | lane -77.9 ps, engine -82.8 ps (sign-off, func, routed) | lane-9, 9c856c0; engine-10, c0517f1 |
| Hold at FF, skew within the lane | met, 80 ps | lane hold -0.4 ps, engine -30.6 ps (sign-off); lane skew 108.8 ps at SS and 70.8 ps at FF (own script, sign-off parasitics) | lane-9, 9c856c0; engine-10, c0517f1 |
| Skew through the hierarchy | 100 ps | clk 260.0 ps at SS; axil_clk 108.3 ps at SS (own flat timing) | lane-9, 9c856c0; engine-10, c0517f1 |
| Lane cells | about 22,000 | 35,481 at synthesis, 38,428 routed | lane-9, 9c856c0 |
| Top cells (lanes and macros apart) | about 13,600 | 37,186 logic cells at synthesis (48,663 placed before the trim) | signoff size, 4ddcde2; engine-5, b11d716 |
| SRAM macros | 23 | 23 (16 x 64x64, 7 x 256x128) | |
| Lane outline, utilization | 1.2:1, 53% | 120.96 x 101.52 um (1.19:1), sized at 53%, 64.2% routed | lane-9, 9c856c0 |
| Channels | at most 12 um | 5.33 um between lanes, 2.16 um to the spine (own script) | engine-10, c0517f1 |
| Lane M6 kept for the top | a third | 33.3% | lane-6, b11d716 |
| SLVT share | at most 25% | lane 0.2% routed, engine 2.0% routed (own script) | lane-9, 9c856c0; engine-10, c0517f1 |
| Static IR at virus power, lane / top | 0.8% / 1.6% | lane 0.56% (sign-off); top 2.91% (sign-off's ir check run alone, VSS at u_lane0) | lane-9, 9c856c0; engine-10, c0517f1 |
| Sign-off | SIGNOFF PASS at both levels | lane SIGNOFF OPEN (routing, drc, lvs, slack, electrical); engine no verdict: the full run was stopped for memory before routing and lvs reported (runs of those alone outgrew the memory too); electrical, slack, clocks, drc and levels fail, goals pass (run of its own) | lane-9, 9c856c0; engine-10, c0517f1 and 85b69a7 |

## Status

Closed: the specification, interface and review table (`doc/`), the reference model checked against typed-in NIST
vectors and an independent AES-GCM, the Murphi models of segment ordering (no error, hand-off 6 cycles), the full RTL
at full size with 23 macros, the testbench with twelve runs, coverage and mutants in CI, constraints by mode, and both
levels placed at 909 ps within 5% of the period at SS.

First full pass to GDS (runs lane-9 and engine-10):

- Lane: pins spread evenly over the port edge, a buffer on each input that reaches logic, `scan_out` drivers placed
  before the global route (`runs/lane_pin_spread.rst`). Global route without overflow at -13.0 ps; the detailed
  route is bounded at three iterations and leaves 9,117 violations, a quarter of them at the port edge
  (`runs/lane_route.rst`). Sign-off is OPEN on routing, drc, lvs, slack and electrical (`runs/lane_signoff.rst`).
- Engine: in run engine-9 the detailed route left 71,754 violations in the spine's interface bands at the die's
  centre line. Run engine-10 has bands of 44.4 um and places the top's cells at a lower density
  (`runs/engine_spine_bands.rst`), repairs hold on the global routes and buffers its inputs; its detailed route
  converges to 105 violations in five iterations (`runs/engine_route.rst`). Sign-off: 20 checks pass; electrical,
  slack, clocks and drc fail; routing, lvs, levels and goals have no report, because the run grew past the machine's
  memory and a 40 GB swap file on the flat engine and was stopped by the kernel (`runs/engine_signoff.rst`).
  These are listed as items of the command (`tool:` in `signoff/pending`); the router's own report stands in
  for routing, and nothing stands in for lvs. With signoff 1.6d, levels and goals were reported by a run of their
  own (levels open, since the lane is OPEN; goals pass); a run of routing alone grew to 48 GB in 50 minutes
  before its tile trials ended, and a run of lvs alone to 19.6 GB in 22 minutes, both stopped to leave the memory to
  the ECO round below (`runs/engine_signoff.rst`). The M4 markers of the drc check lie at the top grid's via stacks
  from M2 to M5, under M5 straps of 0.12 um whose vias carry 46 nm pads on M4; the lane's wider straps have none.
- Engine ECO round on the routed database (`flow/gcm_engine/eco.tcl`, `runs/engine_eco.rst`): slew repair, buffers on
  the resets and on outputs driven by gates, setup repair with a 20 ps margin and hold repair with delay cells, then
  a route of the changed nets. On engine-10's extracted routes its repair took setup from -64.9 to -12.6 ps and hold
  from -36.8 to -14.3 ps, one endpoint each. Its first route was lost to a placement check that failed after it
  (the legalization had set the LOCKED lanes to PLACED; corrected). The corrected round, run engine-11, routed the
  changed nets to 697 violations (against 105) and was finished to GDS. Sign-off of its timing checks alone
  (`--only slack,electrical,clocks`): hold at FF -11.5 ps on 142 endpoints (engine-10: -30.6 ps on 407; SS and TT
  now pass), slew 74 pins at SS (295), port buffers 16 items (22), but setup -113.6 ps (-82.8 ps), the round's
  repair having come before a route that rerouted the die. The make flow now finishes the engine from the ECO round;
  `make engine-final ENGINE_FINAL_SOURCE=route` finishes it from the route, as for engine-10, whose full sign-off
  figures stand for every check that engine-11 has not run.
- Own checks on the final databases of runs lane-9 and engine-10 (not yet run on engine-11): the scan shift runs
  through every chain of both levels; skew inside the lane 108.8 ps at SS (limit 80 ps) and through the hierarchy
  260.0 ps (limit 100 ps); flat setup -82.8 ps and hold -33.4 ps; drop at the clock cells through both levels up to
  4.00% at 1.25 times virus power (limit 2.0%, maps in `runs/ir_maps/`); `scan_out` is unknown after reset on the
  final netlists.

Open:

- No level passes sign-off; `signoff/pending` lists every failing item of both levels' runs and the open items of
  the project's own checks. Closure needs the lane route run to its end, the ECO round carried through on both
  levels and signed off, port registers of one port on one clock branch, M5 straps of the lane's width in the top's
  grid, and an engine sign-off run of routing and lvs on a machine with more memory than this one's 47 GB and
  85 GB of swap.
- Cell counts are well above the requirements' figures (lane 35,481 against about 22,000, top 37,186 logic cells
  against about 13,600). The registered lane ports, the lane's job, key and state registers and the 20-block keystream
  queue that the virus throughput needs account for most of it (`runs/lane_first_synthesis.rst`,
  `runs/engine_first_synthesis.rst`).
- Five mutants survive that no port can show (`runs/function_mutants.rst`).

## RTL freeze

The RTL is frozen at commit 4ddcde2. A later RTL change needs a reason from a report, a review finding or a failing
test, named in its commit message. Changed since: e6b6aa3, each lane's `ct_beat` registered before the dispatcher's
backlog count (reason: `runs/engine_trial_tree.rst`, -78.7 ps) and the state and key answer check started at the
first reset (reason: the lane's gate-level simulation, `runs/lane_signoff.rst`).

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
