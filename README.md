# LMUX

LMUX is the time-slice link multiplexer of a detector readout chip. It takes
hit data from four source-synchronous digitizer lanes, cuts it into
per-channel microslices at each slice marker, buffers it in four 512 x 32
SRAM banks with two 256 x 32 descriptor banks, and sends every closed slice
as a framed stream with CRC-16 over two 32-bit links. Configuration and
counters sit behind an APB slave. The block is one flat level, `lmux`, in
sky130hd at 83.3 MHz (12.0 ns), with 12 channels per lane.

![Final layout of run-25](runs/lmux_run25_final.png)

Run-25's final layout (`runs/run_25.rst`), drawn by `make flow-layout-picture`. The six SRAM macros form the middle row, and the logic of the south and north bands is shaded by its density. The dark blocks at the east end are the link table rows under their clock gates, and the core clock trunk is drawn in red.

## Status

LMUX is not signed off. The outline is fixed (specification, Outline at RTL
freeze), and the flow has every stage from RTL to GDS.

The RTL at HEAD is that of commit 34c4afb, with the six fault mends listed
under RTL, and no layout of it has been finished. The last finished layout is
run-25's (`runs/run_25.rst`), of the RTL of 32b477d, which has none of the
mends. Its whole sign-off reads SIGNOFF OPEN, with setup and the slew and
load limits open. Every layout and sign-off figure in the results table is of
that RTL unless its row says "present RTL". The handed-over views (`make
views`, HANDOFF PASS) and the lane report document still come from run-24's
final layout (4e44cb9). Release 1.0 is not stated, and `--release` has not
been run. The open sign-off items stand in `signoff/pending`.

Runs 26 to 31 took the setup of the mended RTL at placement from -5.65 ns
(run-26) to -0.016 ns (run-31) and mapped its congestion.

Run-32 (`runs/run_32.rst`) is the last layout attempt of the present RTL, the
flow of 18f1ef1 from an empty build folder. With 0.25 of met1 and 0.15 of met2
reserved (e0a1782), global route converged, and setup at ss ended the stage at
-2.50 ns on wire buffer chains of SRAM read data. The detailed route left
311,490 violations after round 0 and 224,442 after round 1 and did not finish.
Nets of the crowded north band and of segmenter 2 cross the macro row, and the
write side needs about 2.5 mm2 of band where the south band has 1.9 mm2.

Run-33 (`runs/run_33.rst`) placed the present RTL twice more. With
routability-driven placement, global route converged and round 0 of the
detailed router still left 290,943 violations, three fifths of them on met1,
and round 1 left 204,095, four fifths on met1, with two thirds of the report's
markers west of bank 1, where the segmenters sit. With one free site of
padding beside every cell as well, the placer packed to 0.54 and global route
did not clear its overflow in 50 iterations. Global route gives met1 48.6% of
its tracks on this RTL, where route-16a's layout, which routed clean, had
34.6%, and the two horizontal layers carry 22% more wire. That horizontal
demand has to come down before the present RTL can route, and neither
placement change does it, so neither is in `flow/config.mk`. Padding for the
segmenters alone has not been tried.

## RTL

The RTL of 34c4afb carries these mends over the RTL of 32b477d:

- Block allocation. Each group of the free map is searched in units of four
  blocks into four candidate slots, and the offers can borrow from spares, so
  a lane is refused a block only at a total occupancy of 483 or more, however
  the free blocks are spread (specification, Block allocation and release).
- Write queues. Each lane has one queue per data bank, ceil(5 x CHANNELS /
  4) + 5 entries deep, which bounds every lane input from 12 to 20 channels
  (specification, Write path). A word that would find no room truncates its
  microslice and sets `STATUS[4]`. Each entry has a clock gate of its own.
- The occupancy peak of COUNTER_DATA index 126 no longer lags the total.
- The framer reloads a round one cycle earlier, so a round after a one-word
  burst starts with no idle link cycle.
- Each end of the configuration and counter handshakes is reset by its own
  domain only.
- The segmenter takes each half word's quota in its decode stage, so a quota
  that a close makes active decides the first half word of the new slice.

One fault band stays open. With a watermark above 483, a lane can find its
hand empty below the watermark when the free blocks lie in fewer than four
units, and the requirements allow no truncation below the watermark.

`make bench` runs `allocation`, `tear` and a longer `lockout`, and `make
bench-channels` runs `allocation` at 16 and 20 channels. Each fails on the
RTL of 32b477d (`tear` through the design's reset crossing assertions) and
passes on the repaired RTL. The last phase of `hot` tests the segmenter mend.
It fails on the RTL of 50ce34b, which lacks that mend.

The write queues brought the flops to 35,378 (run-26), so the block has 23
scan chains (18 for the core) and `scan_in` and `scan_out` are 23 bits wide.

## Results

The bench, coverage and mutant figures come from CI dry runs on the RTL of
e7b4791, before the segmenter mend and the gated write queue entries. "Run-25
sign-off" is the whole sign-off of run-25's final layout, run with
`--record` from a checkout of 32b477d (`runs/signoff.csv`).

| target | limit or goal | measured | run, commit |
|---|---|---|---|
| bench runs on the RTL | every run passes | 20 of 20 items pass (12 runs) | CI dry run of 06fe7e2 |
| workload occupancy | at least 75% | 75.00% | CI dry run of 06fe7e2 |
| workload truncated words | 0 | 0 | CI dry run of 06fe7e2 |
| workload drained | 100% | 100.00% | CI dry run of 06fe7e2 |
| workload slices | at least 16 | 20 | CI dry run of 06fe7e2 |
| workload peak occupancy | at least 15 blocks under the watermark of 476 | 277 blocks, 199 under (reference model 290) | CI dry run of 06fe7e2 |
| coverage of the RTL | 90% of lines and of branches | 99.72% of lines, 99.13% of branches | CI dry run of 04f85ce |
| mutants caught | 85% of all, 70% in control logic | 28 of 30 (11 and 24 argued equivalent), 17 of 20 in control (98 caught by the data bank check only, 107 and 110 argued equivalent), 1 proved equivalent in each set | CI dry run of 04f85ce |
| cells after synthesis | at most 250,000 | present RTL: 167,690 (synthesis log, sign-off's size check not run on it) | run-32 (18f1ef1) |
| core outline | 46% starting utilization, about 5:1, die at most 6,230,000 um2 (goal) | 5,519 x 1,102 um core, 5,539 x 1,124 um die (6,227,698 um2) | route-13 |
| utilization of the final layout | at most 68% | 51.8% | our check on run-25 |
| setup at ss, func | slack at least 0 | -0.309 ns on 27 of 52,181 endpoints, 3.519 ns in all (open), worst `u_lane_rx3/word_frame_reg` to `u_segmenter3/stage_share[6]_reg`, recovery +0.032 ns | run-25 sign-off |
| setup at tt and ff, and shift at every corner | slack at least 0 | +2.00 ns tt, +2.06 ns ff, shift +1.16 ns ss, +2.12 ns tt, +2.46 ns ff | run-25 sign-off |
| hold at every corner, both modes | slack at least 0 | passes (worst +0.073 ns removal and +0.074 ns hold at ff) | run-25 sign-off |
| core clock insertion at ss | at most 4.0 ns | present RTL: 4.483 ns latest register, 3.920 ns latest SRAM clock pin (open), placement parasitics. RTL of 32b477d: 4.785 and 4.182 ns on the final layout (open), 3.966 ns after the tree | our clock report on run-31b's tree (24861a4) and on run-25 |
| core clock skew at ss | at most 0.7 ns derated, every core clock sink | present RTL: 1.312 ns (open), placement parasitics. RTL of 32b477d: 1.428 ns on the final layout (open), worst pair two buffer manager registers, 0.733 ns after the tree | our clock report on run-31b's tree and on run-25 |
| clock pin slew at tt | at most 150 ps | passes, worst 137 ps | run-25 sign-off |
| lane capture window, spread | met at both corners, spread at most 0.6 ns | setup margins at least 1.770 ns, hold at least 0.890 ns, spread at most 0.031 ns | our lane report on run-25 with sign-off's extraction |
| lane clock minus data at ss | under 0.5 ns | at most 0.207 ns | our lane report on run-25 |
| slew, capacitance, fanout | none over their limits | 2 pins over the slew limit at ss (`u_buffer_manager/_35137_/Y` 1.502 ns against 1.497 ns, `u_buffer_manager/_35151_/A2` 1.505 ns against 1.5 ns) and 1 over the load limit (139 fF against 138.3 fF) on that net (open) | run-25 sign-off |
| global route overflow | none | present RTL: none after the stage's repairs (42 in one gcell after its 50 iterations). RTL of 32b477d: none | run-32 (e0a1782), run-25 |
| detailed route violations | none | present RTL: 311,490 after round 0, 224,442 after round 1, not finished (open); 290,943 after round 0 and 204,095 after round 1 with routability-driven placement (study route, no repairs or diodes). RTL of 32b477d: 0 after the route stage and each ECO route | run-32, run-33r, run-25 (2b30465) |
| DRC, LVS, antennas | none | DRC passes (236 KLayout rules), LVS passes (11 of 11, SRAMs as black boxes), no antenna net | run-25 sign-off |
| static IR drop | at most 3% per rail | 0.06% (1.1 mV worst) | run-25 sign-off |
| power at tt with the workload's activity | | 243.2 mW (SRAMs estimated from their typical view) | run-25 sign-off |
| RTL match of the final netlist | sign-off | passes | run-25 sign-off |
| the other sign-off checks | sign-off | SIGNOFF OPEN, 26 checks pass, slack and electrical open | run-25 sign-off |
| CI wall time | about 20 minutes | 18 min 1 s on 14 threads with nothing else running | clean clone of 04f85ce (`runs/ci_time.rst`) |

## Known weaknesses

- The framer idles for up to 8 cycles before the first payload word of a
  frame when the first channel with data is late in its table. The link
  budget counts this (design review, row B1), and `make bench-late` shows the
  check failing on a framer copy that waits 9 cycles.
- Mutants 11, 24, 107 and 110 survive on arguments made by hand in
  `tb/README.rst`, not by a proof tool. Mutant 11 needs a channel that holds
  all 512 blocks, which the argument rules out. Sign-off does not compile the
  data bank check that catches mutant 98, since its bench may not reach
  inside the design. Occupancy of lanes 0, 2 and 3 is only checked against
  zero after the drain.
- A few nets with pins just below and above the macro row take 5 to 9 times
  their placement capacitance at global route (route-16), because the router
  sends them along the macro edges or over the macros (run-32).
- The placer does not hold the units to the plan's bands. Placements held to
  them spread or overflowed global route (`runs/route_14.rst`), and neither
  regions nor timing-driven placement worked on run-27.
- Antenna repair after global route inserts many diodes (11,607 on run-32,
  107 nets left over the ratio), some on long single wires from a repeater
  to a few gates that a diode cannot mend (450 to 1,900 um on gate-18).
- The global-route stage's repair_design builds detour chains of wire
  buffers on SRAM read nets, whose pins allow 27.6 fF (`runs/run_24.rst`,
  run-32). Since 4e44cb9 the ECO rounds remove them (40 chains with 178
  buffers in run-25's first round), but the stages before still time them.
- With every net estimated from placement, removing or inserting a buffer
  stops the ECO session (GRT-0703, RSZ-0074), so its setup repair only sizes
  cells and swaps pins. Its long-wire buffering is not timing-driven (run-21:
  -1.606 to -1.884 ns at a 1,000 um limit, now 2,600 um).
- Design repair on the routed layout leaves nets over their slew or load
  limit, since its Steiner estimate misses the routed wire (gate-18). The ECO
  buffers their drivers, and only the next extraction shows the result.
- The ECO's own timing and sign-off's disagree. On run-25 the ECO read a
  hold miss of -0.006 ns at ff where sign-off reads +0.073 ns or more. On
  run-24 it read recovery as met where sign-off read -0.207 ns, so the
  recovery step sizes under a 0.25 ns margin since 2b30465.
- The ECO's clock pin threshold (0.22 ns at ss for 150 ps at tt, since
  4e44cb9) rests on run-22's ratio of ss to tt slews (1.57 to 1.60), because
  the ECO session loads no tt corner.
- Only the shift round (since 2b30465) repairs hold in the shift mode. On
  run-25 it ran by hand with a one-line fix, and a script took its marks off
  the supply nets before fill. The round as fixed in 290e3d2 has not run.
- The ECO routes every net with a wire rule whole again with its edits (since
  e896b9d), because run-20's ECO route left 30 of 32 such nets open with zero
  router violations. This cost run-20b 0.42 ns of clock insertion.
- The ECO's detailed route can stop with DRT-1231 on reset pins next to the
  edits (run-20). The stage then restarts, up to three times.
- A round's database comes only after the route that follows its diodes,
  and on run-21 a stop there lost a round whose edits had taken 2 h 16 min to
  route. A round now also writes `6_2_NAME-edits.odb` ahead of its antenna
  step, and the restart from it (`ECO_FROM_EDITS=1`) has not run.
- The antenna repairs after detailed routing run five iterations, where the
  tool warns that one should run (GRT-0121). On run-21 they put 828 diodes
  on 129 nets. One iteration has not been tried.
- The core clock misses its insertion and skew limits. On run-31b's tree the
  latest register is a write queue entry behind the gate quarter, gate
  group, gate and leaf, and every sink sees about 6.4 mm of trunk from the
  west pin (clock-19).
- A whole sign-off run holds about 14 GB, and the kernel killed one beside a
  14 GB ECO route (run-20), so a sign-off runs alone.
- Run-25's global-route stage did not repeat run-22's timing (-2.34 against
  -1.96 ns at its end), although the stages before it did. The cause was not
  found.

## Documents

- `doc/specification.rst`: function, structure, clocking, floorplan and
  budgets, with every size and margin derived.
- `doc/interface.rst`: ports, lane and link words, the register map, and the
  outcome wherever requests meet on one resource.
- `doc/design_review.rst`: the faults found in review, their fixes and the
  test or run that covers each.
- `doc/integration.rst`: the integration notes. `doc/lane_report.rst`: the
  lane capture report of run-24.
- `tb/README.rst`: the test plan. `model/README.rst`: the reference model.
- `runs/`: the run table (`runs/runs.csv`) and a record of each run that
  decided something. Trial changes are kept as diffs against the commit that
  their record names (`runs/rtl_20_restructure.diff`, not taken, on 5ab72d2).

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` from `signoff run signoff/lmux.toml` signs the design
off. It also needs Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout's Python module, Python 3 and GNU make, and the
sky130A kit with its SRAM macros under `$PDK_ROOT`.

## Commands

| command | what it does |
|---|---|
| `make test` | the test command that CI runs, with its steps side by side: the model self-check, the flow through global placement with both timing reports, the early sign-off run and the floorplan and scan check, `signoff run --only lock,design,bench,coverage,mutants`, and the bad-input cases of the flow's checks and the bench (the flipped directed word, the late framer copy and the stuck occupancy bit), and the bench at 16 and 20 channels |
| `make bench` | all bench runs on the RTL with Verilator |
| `make bench-channels` | the `allocation` run at 16 and 20 channels, five seeds each, on copies of `lmux.sv` with their `CHANNELS` default changed |
| `make flow` | synthesis to detailed placement, with timing reports in both modes |
| `make flow-gds` | the flow on to the clock tree, routing, the ECO on the routed database in two rounds (`make flow-eco` and `make flow-eco2`: removal of detour buffer chains, repair on extracted parasitics, clock pin and reset recovery repair, and a route of what it touched, the second round on the first round's extraction, then a round in the scan shift mode that repairs hold alone (`make flow-eco-shift`, `ECO_SHIFT_ROUND=0` leaves it out); `ECO_ROUNDS=1` stops after the first functional round, `ECO_REPAIR=0` passes the routed database on after its extraction), fill, the final database and the GDS |
| `make flow-layout-picture` | a PNG of the final database (macros, logic density, clock trunk, power grid and pins), in the build folder |
| `make signoff` | `make flow-gds`, then the whole `signoff run signoff/lmux.toml` (with `SIGNOFF_FLAGS`, for example `--record -j 12`), then our own checks (`make -f checks/checks.mk checks`) |
| `python3 model/workload.py` | the workload budgets of the reference model |

`build/` holds every result and is never committed; `make` rebuilds it from
the committed files.
