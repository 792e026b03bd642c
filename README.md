# SMB 3.1.1 transmit encryption engine

This repository holds the transmit encryption engine of a storage NIC. It takes SMB 3.1.1 messages from host DMA,
builds the 52-byte transform header, encrypts with AES-128-GCM or AES-256-GCM and emits TCP segments, with a patch
record that carries each message's tag to the transmit buffer. It is built in ASAP7 at 1.1 GHz as four identical lane
partitions (`gcm_lane`: AES round datapath, key expander, GHASH, counter and staging) under a top (`gcm_engine`:
dispatcher, connection state, key and tag stores, header builder, output merge and AXI4-Lite registers).
One engine serves a pair of 10 GbE ports.

![Engine of run engine-14, routed (M2 to M7 of its GDS, with the lanes and macros outlined)](runs/gcm_engine_final.png)

**The design is not signed off.** The RTL holds the mends of four defects seen at the ports. The lane of run
lane-20, a clean build at 8a15f8a (lane-18 at 1f3ce02 and lane-19 at ff6ae8a gave the same figures), passes its
sign-off run: SIGNOFF PASS, 29 checks. The last engine layout taken through sign-off is engine-24, a clean build at
1f3ce02, and it fails: the ECO round's output buffers closed 19 loops on outputs that also feed logic inside, so
equivalence, the final-netlist bench, power and IR fail with them; setup misses by 50.7 ps at SS, hold by 1.5 ps
at FF, and one pin's slew by 0.6 ps. Its clock slew, routing, drc, LVS and grid pass. Engine-25 (engine-24's
route) and engine-26 (a clean build at ff6ae8a) went through the round with the mended buffer step: its own
judge read -7.6 ps of setup and -8.2 ps of hold, and neither route session reached a finished layout. Engine-27, built again at 8a15f8a, was
routed and measured instead of rounded: its route reads -10.05 ns of total setup slack at SS where its global
route read -0.50 ns, because the platform's wire figures read the top's signal wires about 12% light. The top's
placement, tree-stage and global-route repairs now read them at 1.12 times, which no routed layout has run yet
(`runs/engine_signoff.rst`). Every failing item is listed in `signoff/pending`. Release 1.0 has not been made.

## Targets and results

Each figure names its run (`runs/runs.csv`) and the commit that holds it. The sign-off of lane-16c ran at e193ead and
its figures were recorded in the commit after it, and that of engine-11b at 56d5dfc (`runs/signoff.csv`). Own checks are the project's
scripts (`mk/checks.mk`).

| target (requirements) | limit | measured | run, commit |
|---|---|---|---|
| AES-128, cycles per block per lane (window cycles over N + 2 encryptions) | at most 10 | 9.9973 | function run, 1f5772d |
| AES-256, cycles per block per lane (window cycles over N + 2 encryptions) | at most 14 | 13.9854 | function run, 1f5772d |
| Payload rate per engine, AES-128 / AES-256 (for information) | 56 / 40 Gb/s of blocks | 55.66 / 39.40 Gb/s of payload | function run, 1f5772d |
| State hand-off without contention | at most 8 cycles | 6 | function run, 1f5772d |
| Coverage, lines and branches | 90% | 99.87% and 98.80% | function run, 1f5772d |
| Mutants caught, all and control | 85% and 70% | 96.7% (29 of 30) and 100% (20 of 20) | function run, 1f5772d |
| Setup at SS, 1.1 GHz | 0 ps | lane +20.4 ps (sign-off); engine -50.7 ps at sign-off, where its ECO round's own judge read +6.6 ps | lane-20 at 8a15f8a, engine-24 at 1f3ce02 |
| Hold at FF | 0 ps | lane +3.2 ps (sign-off); engine -1.5 ps at sign-off, where its ECO round's own judge read -11.8 ps | lane-20 at 8a15f8a, engine-24 at 1f3ce02 |
| Skew within the lane | 80 ps | 74.8 ps at SS, 57.5 ps at FF (own check, sign-off parasitics) | lane-18 at 1f3ce02 |
| Skew through the hierarchy | 100 ps | `clk` 172.0 ps at SS and 137.3 ps at FF, `axil_clk` 103.2 ps at SS (own flat timing, both sides of every boundary net annotated) | lane-16c and engine-18 before its ECO round, 1a0a66e |
| Skew at the engine's port registers | 45.5 ps | 23.2 ps at SS (sign-off) | engine-23 at 46e9cf5 |
| Lane cells | about 22,000 | 35,406 synthesized, 38,195 at global route | lane-14, d073c02 |
| Top cells, lanes and macros apart | about 13,600 | 36,936 logic cells synthesized | engine-11b, 56d5dfc |
| SRAM macros | 23 | 23 (16 of 64x64, 7 of 256x128) | engine-11b, 56d5dfc |
| Lane outline | 1.2:1 at 53%, at most 12,300 um2 | 120.96 x 101.52 um (12,280 um2), 64.2% routed in lane-9, whose placement lane-10 routes | lane-10 at f2e26b5, lane-9 at 9c856c0 |
| Channels | at most 12 um | 5.33 um between lanes, 2.16 um to the spine (own check) | engine-11, c5dc6a7 |
| Lane M6 tracks kept for the top | a third | 33.3% | lane-6, b11d716 |
| SLVT share | at most 25% | lane 0.7%, engine 2.6% (own check) | lane-18 at 1f3ce02, engine-11 at 56d5dfc |
| Power at virus (for information) | | engine 254 mW, lane 45.11 mW (sign-off, TT) | engine-23 at 46e9cf5, lane-20 at 8a15f8a |
| Static IR at virus power, lane / top | 0.8% / 1.6% | lane 0.658% (VSS), top 1.36% (VSS; VDD 1.26%) (sign-off) | lane-18 at 1f3ce02, engine-23 at 46e9cf5 |
| Drop at clock cells through both levels, 1.25 x virus | 2.0% | 0.789% (own check) | lane-16c and engine-18 before its ECO round, c64dc26 |
| Sign-off | SIGNOFF PASS at both levels | lane PASS (29 passed); engine-24 FAIL (structure, equivalence, gate-level bench, power, IR, slack, slew) | lane-20 at 8a15f8a, engine-24 at 1f3ce02 |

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

- The skew through the hierarchy: the 5% derates on about 250 ps of lane insertion and 530 ps at the top take about
  25 and 55 ps of it (`doc/design_review.rst`, rows 44 and 48). With the macros' lead cut to 20 ps, run g's tree reads
  119.5 ps at SS on its global route (engine-19a), and the sized local trees read 93.7 ps at SS at the tree stage
  (engine-20-cts-b, not yet routed; `runs/engine_clock_tree.rst`). The lane's hold at FF (+3.2 ps) leaves less than
  the 4 to 6 ps that flat timing read worse inside a lane.
- The engine is not signed off. Engine-24's ECO round buffered every output that also feeds logic inside by moving
  the port to a new net; the old net kept the port's name, which the written netlist joins to the port, and 19
  outputs (`desc_ready`, `m_axis_seg_tvalid`, `patch_valid`, 16 bits of `s_axil_rdata`) became loops with two
  drivers. The step now moves the driver side instead, as the input buffers do; engine-25's and engine-26's rounds
  ran with it, and no layout with it has reached sign-off. Setup at sign-off misses by 50.7 ps on the spine path
  `u_dispatch.newest[3]` to `m_axis_seg_tdata[104]`, hold by 1.5 ps into `u_dispatch.held_empty` SI, and one slew
  pin by 0.6 ps. The round had read that path at +80.7 ps, because its extraction reads only wires: its repeaters'
  nets read as pins alone, and the moved leaves' nets kept wires that ended where the leaves had stood. The round
  now gives those nets a pi model and Elmore delays from their pins' spread, sizes and repeats again to 20 ps after
  hold and slew, and keeps 8 ps of hold at the registers. With that, engine-25's round ended at -7.6 ps of setup
  on the spine paths into `m_axis_seg_tdata` and -8.2 ps of hold by its own judge, short of its aim; on engine-24
  its judge read that path 36 ps better than sign-off did, so setup is expected to miss at sign-off until the
  spine path itself is shortened. The seven far clock leaves, moved to their registers as BUFx12f, pass the clock
  slew limit; the leaf `clkbuf_4_5__f_`, moved 56 um, launches the dispatcher's registers on that path later. The
  tree stage (`flow/gcm_engine/cts.tcl`) still draws the trunk at twice the width, which only the round narrows.
  36 of the 37 buffered outputs are registered outputs whose register also feeds the next scan input; the round
  buffers them, though the limit asks only for `scan_out[8]`.
- The round's route session: its router reads thousands of violations after its first iteration (16,029 in
  engine-23's own report, 7,258 in engine-24's, 7,880 in engine-25's first pass), where sign-off's routing check
  read none on engine-23's and engine-24's results. Engine-27's clean route, written as a DEF with a guide file
  and read as the session reads them, with no net freed, read none after iteration 0, so they come from the
  round's edits and the nets it frees; each attempt of the session costs such a pass over the whole die (23
  minutes on twelve threads). The router stops on DRT-1231 at `u_lane2/ld_data[292]` in every engine session so
  far. The session used to release every net of that lane for it (1,286 nets), which took engine-25's session to
  4,456 nets with the kept nets they met, 8.30% of the signal nets, over its 8% limit, and it stopped with no
  database. Since ff6ae8a only the lane's nets within 2 um of the pin are released, the radius doubling at each
  attempt; engine-26's session released 57 nets for it and had not ended when it was last recorded. Engine-27's
  stages took 13 minutes to place, 45 for the tree, 36 for the global route and 112 for the route beside lane-20's
  route session and sign-off (54 minutes alone in engine-23); with the round (about 40 minutes), a route session
  of up to two and a half hours, the finish and the sign-off, `make signoff` takes about nine hours, more than
  one working session.
- Setup before the round: engine-27's route reads -115.7 ps and -10.05 ns of total setup slack at SS, where its
  global route read -30.5 ps and -0.50 ns (`runs/engine_signoff.rst`). The platform's wire figures read the top's
  signal wires light: on the worst paths the routed wire delays were 24% longer, and nets of 5 fF or more 11 to
  13% more capacitive. At 1.12 times the platform's resistance and capacitance of the signal layers, the global
  route's and the tree stage's estimates read the routed slack within 2 ps (median of the 400 worst endpoints),
  and the clock, which the estimates read within 2.2 ps unscaled, keeps the platform's figures. The top's
  placement, tree-stage and global-route repairs read the scaled figures since the commit after engine-27's
  record. The placement stages ran with them on engine-27's grid (engine-27-pl-rc: -20.5 ps and -0.29 ns with
  ideal clocks, 3.6% more cells); the tree stage has not, and no layout has been routed with them. On
  engine-27's tree the global-route stage so repaired read -53.3 ps and -4.51 ns by the scaled estimates (engine-27-gr-rc), where engine-27's own read -59.9 ps and
  -9.54 ns scaled; its worst endpoints, the state store's `issued_offset` registers (-53.3 ps), the output
  registers of `m_axis_seg_tdata` (111 of the 300 failing endpoints listed) and the dispatcher's `beat_head`, still need
  more than the repairs at global route.
- Flat timing fails on lane-16c with engine-18 before its ECO round: setup -129.4 ps at SS, hold -11.4 ps at FF on a
  path into a lane's input register (`runs/flat_timing.rst`). The drop at the clock cells passes there (0.789%).
- The reset check failed on engine-18's final netlist (the lanes' `scan_out` unknown in the last reset cycle). The
  lanes now take the synchronized reset directly, and engine-21's placed netlist passes; no final netlist has shown it.
- One surviving mutant of 30, the key expander's reset value of `rcon_q`, which every key load sets again before use
  (`runs/function_defects.rst`).

## RTL freeze

The RTL is frozen at commit 4ddcde2, and a later change needs a reason from a report, a review finding or a failing
test, named in its commit message. Since then e6b6aa3 registers each lane's `ct_beat` before the dispatcher's
backlog count and starts the state and key answer check at the first reset, and f2e26b5 starts the lane's three
assertions at the first reset. Lane-14 and engine-14 were synthesized from the RTL after f2e26b5. 8e85942 feeds the
lanes the synchronized core reset without the top's extra register, since through it the reset check on engine-18's
final netlist found the lanes' chain ends unknown in the last cycle of the minimum reset. Four defects seen at the
ports were mended in the top after that, each with a bench case that fails before the mend (`runs/function_defects.rst`):
ebd8ec5 applies each release to its connection's owner job in the lane, 8c13aba counts the tag store's records and
the merge's output stage in STATUS bit 8, e253873 runs a key command from a copy of KEY_CONN, KEY and HASH taken with
its request, and d16aa24 gives an idle lane its job when the job's payload starts to move. No lane file changed.
Lane-18 and engine-24 (clean build at 1f3ce02), lane-19 and engine-26 (clean build at ff6ae8a) and lane-20 and
engine-27 (clean build at 8a15f8a) are layouts of this RTL; up to the engine's ECO round they print the figures of lane-17 and engine-23. The ECO rounds are stages of each level's flow
(`flow/*/eco.tcl`, with `flow/gcm_engine/eco_legal.tcl` as a guard for cells left off their sites) and run in every
rebuild, so no earlier patch or script stands outside the build.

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
