# LMUX

LMUX is the time-slice link multiplexer of a detector readout chip. It takes
hit data from four source-synchronous digitizer lanes, cuts it into
per-channel microslices at each slice marker, buffers it in four 512 x 32
SRAM banks with two 256 x 32 descriptor banks, and sends every closed slice
as a framed stream with CRC-16 over two 32-bit links. Configuration and
counters sit behind an APB slave. The block is one flat level, `lmux`, in
sky130hd at 83.3 MHz (12.0 ns), with 12 channels per lane.

![Final layout of run-25](runs/lmux_run25_final.png)

Run-25's final layout (the flow from an empty build folder, route stage and ECO of 2b30465, whose whole sign-off from a checkout of 32b477d reads SIGNOFF OPEN; `runs/run_25.rst`), drawn by `scripts/layout_picture.py` (`make flow-layout-picture`). The six SRAM macros form the middle row, and the logic of the south and north bands is shaded by its density, darker where the cells cover more of the core. The dark blocks at the east end are the link table's rows, gathered under their clock gates. The core clock trunk is drawn in red, the signal pins on the die edge in green with the clock pins in red, and the met4 and met5 power grid shows in pale lines where no logic covers it.

LMUX is not signed off. The outline is fixed (see the specification, Outline at
RTL freeze), and the flow has every stage from RTL to GDS. Route-13
(`runs/route_13.rst`) left 301,289 router violations; the causes were
measured and fixed stage by stage (`runs/route_14.rst`, `runs/lanes_14.rst`,
`runs/electrical_14.rst`), and route-16 (`runs/route_16.rst`, commit e9adcd8)
was the first layout routed to zero violations, with setup at ss missing by
4.07 ns because strip-long wires sat inside one cycle. Run rtl-17
(`runs/rtl_17.rst`, commit d445040) pipelined the RTL so that no cycle carries
more than one such wire, and run gate-18 (`runs/gate_18.rst`) gathers each link
table row at its clock gate after global placement.

Run-20 (`runs/run_20.rst`) is the layout of this round: the whole flow
from synthesis with clock-19's tree, global route without overflow, and a
detailed route to zero violations (32 antenna nets). Its first full ECO
stage (8fbc881) repaired on extracted parasitics and routed the edits to
zero violations, but left 30 of the 32 core clock nets that carry a wire
rule open, which the router does not count; sign-off's lvs and parasitics
checks found the same 30 nets before the kernel killed that sign-off run
for memory, beside another route. Commit e896b9d routes those nets whole
with the edits and checks every extraction for opens
(`flow/spef_opens.py`). Run-20b is that ECO stage on the same route
database: no open, 7 antenna nets, -1.606 ns of setup at ss and
-0.006 ns of hold at ff on its own extraction, and 190 slew or load
misses. Our clock report reads 5.38 ns insertion and 1.70 ns derated skew
there (4.96 and 1.30 ns on the route stage's database), so clock-19's tree
misses both limits once routed. The views of run-20b read back together
(`make views`, HANDOFF PASS), and the lane report passes there. Sign-off
checks of run-20b with `--only` (no verdict, no record) read -1.605 ns of
setup at ss on 276 endpoints, hold -0.005 ns at ff on one scan hop, every
net with parasitics, 7 antenna nets and 157 slew and 35 load misses at ss;
LVS passes (11 of 11), and 14 of 25,255 clock pins are over the 150 ps
slew at tt. Sign-off's DRC (236 KLayout rules) and routing checks pass on
it with no marker, violation, open or short (`--only drc,routing`).

Run-21 and run-22 (`runs/run_21.rst`) follow from the cause of run-20b's
ECO miss: the nets that its repair created were timed without wire, and
the placement estimate of `flow/rc.tcl` reads half to two thirds of the
extracted wire resistance (`scripts/spef_compare.py`). Commit e792261 lets
the ECO repair estimate every net it changes and adds a second ECO round,
and 3a5af44 scales the signal wire estimate in every stage. Run-21, that
second round on run-20b's database, routed its edits to zero violations
in 2 h 16 min but had not ended its route after the antenna diodes when
it was stopped, so it left no layout; its repair estimated -1.000 ns.
Run-22 (`runs/run_22.rst`) is `make signoff` from an empty build folder:
its stages through global route at 3a5af44, the route stage at df5428b,
and two ECO rounds, fill, GDS, the whole sign-off with `--record` and our
checks at ae086b1 (none of these commits changes an earlier stage). Its
whole sign-off reads SIGNOFF OPEN, not signed off: 25 checks pass (DRC,
routing, LVS, parasitics, IR drop, crossings, bench, gate simulation and
the rest), and four are open: setup at ss -0.717 ns on 71 endpoints with
recovery -0.547 ns on two reset endpoints (hold passes everywhere), 2 slew
pins at ss, 4 antenna nets, and 14 clock pins over 150 ps at tt on the APB
clock's tree; its figures stood in `runs/signoff.csv` until run-24. Our
clock report fails at 4.339 ns insertion and 1.009 ns derated skew; the lane report,
utilization (51.8%), scan shift and four-state checks pass. Its worst path
is a chain of 21 buffers that the global-route stage's repair laid on an
SRAM read pin whose register sits 25 um away.

Run-24 (`runs/run_24.rst`) found that chain's cause: the global-route
stage's repair_design buffers SRAM read nets, whose pins allow only
27.6 fF, along global routes that go round the congested macro edge.
Commit 4e44cb9 has each ECO round remove such detour chains (33 chains with
195 buffers in the first round, 2 with 8 in the second), size up or split
the drivers of register clock pins over 0.22 ns at ss, and size up the
buffers of failing reset recovery paths. Run-24 is `make signoff` of
4e44cb9 with run-22's stages through the route stage kept by make's
content stamps. Its whole sign-off printed SIGNOFF FAIL only because the
clocks check now passes every item and its pending row had to go (this
record removes it); the rest is open: setup at ss -0.699 ns on 26
endpoints (6.57 ns in all), worst the buffer manager's total occupancy sum;
recovery -0.207 ns on two reset endpoints; hold in the shift mode
-0.062 ns at tt and -0.055 ns at ff on one scan input, which the ECO's
split of an APB clock net caused; the same 2 slew pins at 1.528 ns; and
1 antenna net. 25 checks pass, DRC, LVS, routing and IR drop among them,
and `runs/signoff.csv` holds its figures. Our clock report fails at
4.346 ns insertion (4.173 ns at the SRAM clock pins) and 1.013 ns derated
skew; the lane report, utilization (51.8%), scan shift and four-state
checks pass. The views (`make views`, HANDOFF PASS) and the lane report
document (`doc/lane_report.rst`) come from run-24's database. Release 1.0
is not stated: the block is not signed off, and `--release` has not been
run.
Run-25 (`runs/run_25.rst`) is the flow again from an empty build folder
on a new machine, with commit 2b30465 from the route stage on: the route
stage now writes a checkpoint after its first detailed route and takes the
clock wire rules off for its antenna repair (the first attempt stopped
there with GRT-0183), the ECO sizes reset recovery buffers under a 0.25 ns
margin, and a last ECO round reads the SDC in the shift mode and repairs
hold there alone. The shift round ran by hand with a one-line fix, and a
script took its dont-touch marks off the supply nets before fill; both
fixes are in the code, and the fixed round has not run. Its whole sign-off
(`--record`, from a checkout of 32b477d) reads SIGNOFF OPEN, not signed
off: 26 checks pass, antenna, recovery and hold among them, and two are
open: setup at ss -0.309 ns on 27 endpoints (3.52 ns in all), worst the
lane 3 word frame into segmenter 3's fair share stage, and 2 slew pins
with 1 load pin on one buffer manager net, within 8 ps and 0.7 fF of
their limits. `runs/signoff.csv` holds its figures. The views and the lane
report document are still run-24's.
The RTL has since been repaired for six faults, and no layout of the
repaired RTL exists yet, so every layout and sign-off figure in this README
is of the RTL of 32b477d. The repairs:

- Block allocation: each group of the free map is searched in units of
  four blocks into four candidate slots, and the four offers can borrow
  from other groups, so a lane is refused a block only at a total
  occupancy of 483 or more, however the free blocks are spread
  (specification, Block allocation and release). Before, lanes ran out of
  blocks in hand from a total of 316. Between 483 and a watermark above it
  a lane can still find its hand empty; the requirement asks for no
  truncation below any programmed watermark, so that band stays open.
- Write queues: each lane has one queue per data bank, ceil(5 x CHANNELS /
  4) + 5 entries deep, with a bound for every lane input from 12 to 20
  channels (specification, Write path); a word that would still find no
  room truncates its microslice instead of being lost. Before, one 16-entry
  queue a lane overflowed at 16 and 20 channels and sent stale bank data
  with a good CRC. Each entry of a queue has a clock gate of its own, so its
  flops need no hold multiplexer. The write crossbar still holds 518,000 um2
  at global placement (run-30b), against 636,000 without the gates and
  190,000 in run-25. One entry store a lane with per-bank index queues would
  save more by our estimate and has not been built, since it needs a bound
  on a lane's words over all four banks.
- The occupancy peak of COUNTER_DATA index 126 no longer lags the total.
- The framer reloads a round one cycle earlier, so a round after a one-word
  burst starts with no idle link cycle.
- Each end of the configuration and counter handshakes is reset by its own
  domain only, so neither reset can tear a register of the other domain.
- The segmenter takes each half word's quota in its decode stage and
  selects the fair share by it in the block decision, so a quota that a
  close makes active decides the first half word of the new slice. Before,
  that half word was judged with the previous slice's quota.

The queues brought the flops to 35,378, so the block now has 23 scan chains
(18 for the core) to keep every chain within 2,000 flops, and `scan_in` and
`scan_out` are 23 bits wide. The floorplan check in CI holds placement to
the room that the final limit of 68% leaves (60%, from the 5.4 points that
repair, the tree and the ECO added on run-25), where it asked for a new
outline beyond 50% before; the check reads 56.1% for e7b4791.

The first placement of the repaired RTL (run-26, `runs/run_26.rst`) missed
setup at ss by 5.65 ns, on two repairs that put too much in one cycle.
Commit 9215bb7 cut both: candidate slots between the free map search and the
spares, and a write queue room that no longer counts the word pushed in the
same cycle. Its placement (run-27, `runs/run_27.rst`) missed by 2.77 ns (TNS
977 ns) on cycles that cross the strip or a unit that the placer spreads
over it; regions and timing-driven global placement were tried to keep the
units together and neither works in this OpenROAD at this size. Commit
e7b4791 takes logic out of those cycles, and its placement (run-28,
`runs/run_28.rst`) reads -0.99 ns (TNS 86 ns on 175 endpoints), and -0.35 ns
after the tree. Its global route did not clear its overflow in three hours
(137 iterations) and was stopped.

Run-29 (`runs/run_29.rst`) mapped that congestion: a global route of the
placement with five overflow iterations used 71.5% of the routing resources
and left 51,764 gcells of overflow, spread over the bands and channels from
1.5 to 4.8 mm, with 20.9 m of wire. Most of the write crossbar's 69,600
cells were the hold multiplexers of its 12,464 store flops. Commit f68f899
puts each store entry on a clock gate (run-30, `runs/run_30.rst`: 58.6%
usage, 2,489 gcells after five iterations at global placement), and 0a8492d
takes the quota in the segmenter's decode stage in place of a fair share
register per channel. The flow of both (run-31, `runs/run_31.rst`) has
167,690 cells, places at 40.9% with -0.016 ns of setup at ss after repair,
and reaches -0.24 ns after the tree with the trunk of the next commit. Its
global route still did not clear its overflow in 50 iterations (11,107
gcells after five, 63.9% usage, about half of them nets over the macros at
zero capacity) and was stopped. Run-32 (`runs/run_32.rst`) traced those
nets: north-band nets detour through the row around the crowded band over
the descriptor banks, and segmenter 2, pushed out of the full south band,
crosses the row over bank 0. With 0.25 of met1 and 0.15 of met2 held back
for the router (was 0.45 and 0.3), the same tree database routes globally
without overflow (e0a1782), at -2.50 ns of setup at ss on SRAM read data
wire-buffer chains after the stage's repairs. Its detailed route left 311,490 violations after round 0 and 224,442
after round 1 and did not finish, so the repaired RTL has no routed layout
and no sign-off yet; the last finished layout is run-25's, of the RTL of
32b477d. The entry gates also made the clock later and more skewed:
run-31b's tree reads 4.483 ns at the latest register and 1.312 ns derated
skew (the table's core clock rows).

`make bench` runs two new runs (`allocation`, `tear`) and a longer
`lockout`, and `make bench-channels` runs `allocation` at 16 and 20
channels; each fails on the RTL of 32b477d (`tear` through the design's
reset crossing assertions) and passes on the repaired RTL.
Every open item stands in `signoff/pending`.

| target | limit or goal | measured | run, commit |
|---|---|---|---|
| bench runs on the RTL | every run passes | 20 of 20 items pass (12 runs) | sign-off bench in a CI dry run of 06fe7e2 (RTL of e7b4791) |
| workload occupancy | at least 75% | 75.00% | sign-off bench in a CI dry run of 06fe7e2 |
| workload truncated words | 0 | 0 | sign-off bench in a CI dry run of 06fe7e2 |
| workload drained | 100% | 100.00% | sign-off bench in a CI dry run of 06fe7e2 |
| workload slices | at least 16 | 20 | sign-off bench in a CI dry run of 06fe7e2 |
| workload peak occupancy | at least 15 blocks under the watermark of 476 | 277 blocks, 199 under | sign-off bench in a CI dry run of 06fe7e2; reference model 290 |
| coverage of the RTL | 90% of lines and of branches | 99.72% of lines, 99.13% of branches | sign-off coverage in a CI dry run of 04f85ce |
| mutants caught | 85% of all, 70% in control logic | 28 of 30 (survivors 11 and 24 argued equivalent in `tb/README.rst`), 17 of 20 in control (98 caught by the data bank check only, 107 and 110 argued equivalent; 1 proved equivalent in each set) | sign-off mutants in a CI dry run of 04f85ce (RTL of e7b4791) |
| cells after synthesis | at most 250,000 | present RTL: 167,690 in all (run-32, the synthesis log; sign-off's size check not yet run on it); 133,671 in all, 125,012 logic cells for 1430de6 | run-32 synthesis (18f1ef1); sign-off size of the gate-18 final layout (run of 29db870) |
| core outline | 46% starting utilization, about 5:1; die area at most 6,230,000 um2 (goal) | 5,519 x 1,102 um core, 5,539 x 1,124 um die (6,227,698 um2) | route-13 |
| utilization of the final layout | at most 68% | 51.8% (run-22 51.8%, run-20b 51.3%) | our utilization check on the run-24 final layout (4e44cb9) |
| setup at ss, func | slack at least 0 | -0.309 ns on 27 of 52,181 endpoints, 3.519 ns in all (open), worst `u_lane_rx3/word_frame_reg` to `u_segmenter3/stage_share[6]_reg`; recovery +0.032 ns; run-24 -0.699 ns on 26 endpoints and recovery -0.207 ns; run-22 -0.717 ns | whole sign-off of the run-25 final layout (32b477d checkout, `--record`); run-24 whole sign-off (4e44cb9); run-22 whole sign-off (ae086b1) |
| setup at tt and ff, func; shift at every corner | slack at least 0 | +2.00 ns tt, +2.06 ns ff; shift +1.16 ns ss, +2.12 ns tt, +2.46 ns ff | whole sign-off of the run-25 final layout (32b477d checkout, `--record`) |
| hold at every corner, both modes | slack at least 0 | passes in both modes at every corner (worst +0.073 ns removal and +0.074 ns hold at ff); run-24 shift -0.062 ns tt on `scan_in[4]`, which run-25's shift round repaired | whole sign-off of the run-25 final layout (32b477d checkout, `--record`); run-24 whole sign-off (4e44cb9) |
| core clock insertion at ss | at most 4.0 ns | present RTL: 4.483 ns latest register, 3.920 ns latest SRAM clock pin (open), run-31b's tree of 24861a4 on placement parasitics, no final layout; RTL of 32b477d: 4.785 ns latest register, 4.182 ns latest SRAM clock pin (open) on the run-25 final layout, 3.966 ns after the tree; run-24 4.346 ns, run-22 4.339 ns, run-20b 5.38 ns, route-16 5.61 ns | our clock report on run-31b's 5_cts (`runs/run_31.rst`); on the run-25 final layout and 5_cts (checkout of 32b477d's build); run-24 4e44cb9 |
| core clock skew at ss | at most 0.7 ns derated, every core clock sink | present RTL: 1.312 ns over every core clock sink (open), run-31b's tree of 24861a4 on placement parasitics, no final layout; RTL of 32b477d: 1.428 ns over registers and SRAM clock pins on the run-25 final layout (open), worst pair two buffer manager registers, worst with an SRAM pin 1.323 ns (`u_bank0` clk1 early); 0.733 ns after the tree; run-24 1.013 ns over registers only | our clock report on run-31b's 5_cts (`runs/run_31.rst`); on the run-25 final layout and 5_cts; run-24 (4e44cb9) |
| clock pin slew at tt | at most 150 ps | passes, worst 137 ps; run-22 14 of 25,255 pins over (worst 332 ps at `u_apb_regs/u_status_sync/stage1[1]_reg/CLK`) | whole sign-off of the run-25 final layout (32b477d checkout, `--record`); run-22 whole sign-off (ae086b1) |
| lane capture window, spread | met at both corners, spread at most 0.6 ns | setup margins at least 1.771 ns, hold at least 0.884 ns, spread at most 0.030 ns at both corners (`doc/lane_report.rst`) | our lane report on the run-24 final layout with sign-off's extraction (4e44cb9) |
| lane clock minus data at ss | under 0.5 ns | at most 0.212 ns | our lane report on the run-24 final layout (4e44cb9) |
| slew, capacitance, fanout | none over their limits | 2 pins over the slew limit at ss (`u_buffer_manager/_35137_/Y` 1.502 ns against 1.497 ns, `u_buffer_manager/_35151_/A2` 1.505 ns against 1.5 ns) and 1 over the load limit (139 fF against 138.3 fF) on that net (open); run-24 2 slew pins at 1.528 ns | whole sign-off of the run-25 final layout (32b477d checkout, `--record`); run-24 whole sign-off (4e44cb9) |
| global route overflow | none | present RTL: none after the stage's repairs (42 in one gcell after its 50 iterations, none after the incremental routes), with 0.25 of met1 and 0.15 of met2 held back; RTL of 32b477d: none | run-32 global-route stage (e0a1782, `runs/run_32.rst`); run-25 |
| detailed route violations | none | 0 after the route stage and after each ECO route of run-25 (route stage 65 min on 14 threads, 25 antenna nets before the ECO); sign-off's routing check passes | run-25 route stage and ECO rounds (2b30465); whole sign-off of the run-25 final layout |
| DRC, LVS, antennas | none | DRC passes (236 KLayout rules), LVS passes (11 of 11, SRAMs as black boxes), no antenna net; run-24 1 antenna net, run-22 4; gate-18 5,936 DRC markers, 36 antenna nets | whole sign-off of the run-25 final layout (32b477d checkout, `--record`) |
| static IR drop | at most 3% per rail | 0.06% (1.1 mV worst); gate-18 0.061% | whole sign-off of the run-25 final layout (32b477d checkout, `--record`) |
| power at tt with the workload's activity | | 243.2 mW (SRAMs estimated from their typical view); run-24 242.7 mW; run-22 243.0 mW | whole sign-off of the run-25 final layout (32b477d checkout, `--record`) (`runs/signoff.csv`) |
| RTL match of the final netlist | sign-off | passes (6 of 6) in this run and the one before; an earlier run of the same files failed on widened register arrays, which synthesis since 98a96e8 no longer makes | sign-off of the gate-18 final layout (1430de6, fill and GDS by b69be9f, `ECO_REPAIR=0`; run of 29db870); `runs/gate_18.rst` |
| gate simulation, equivalence, structure, crossings, placement and the other checks | sign-off | SIGNOFF OPEN: 26 checks pass (design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions, goals); open slack and electrical; not signed off | whole sign-off of the run-25 final layout (32b477d checkout, `--record`) |
| CI wall time | about 20 minutes | 15 min 22 s (922 s) with eight threads on an idle machine (a4cd918); 27 min 22 s (1,642 s) with four threads beside run-24's ECO rounds on 14 threads; 28 min 14 s (1,694 s) with four threads beside an ECO route, a global-route stage and a sign-off DRC run; 15 min 39 s on 503831a beside another build's routing | CI dry runs of clean clones of a4cd918, 4e44cb9, 3a5af44 and 503831a (`runs/ci_time.rst`) |

Known weaknesses, found by the bench, the reviews and the layout runs:

- The framer idles for up to 8 cycles before the first payload word of a
  frame when the first channel with data is late in its table. The
  specification bounds this and counts it in the link budget (review row B1).
  The bench checks the bound, and `make bench-late` shows the check failing
  on a framer copy that takes each address word one cycle later (9 cycles).
  The bound with table words of the other link added has not been seen to
  fail.
- Mutant 98 (an early restart of a continuing burst, mutant 99 of the earlier
  draw) moves one idle cycle while both links send payload and gives the same
  words; no check at the ports tells it apart. Mutant 11 (bit 9 of lane 1's
  occupancy count) needs a channel that holds all 512 blocks. The test plan
  argues by hand, not by a proof tool, that no channel can, also for the
  block allocation of run rtl-17; the `hot` run reads 499 blocks, and `make
  bench-stuck` shows that read failing with bit 8 stuck. Occupancy of lanes
  0, 2 and 3 is only checked against zero after the drain.
- Mutant 97 (a write crossbar grant copy that drifts and writes the same word
  twice to its row) changes nothing at the ports. The data bank check of
  `make bench` fails on it, but sign-off's bench may not reach inside the
  design and does not compile that check, so sign-off counts 97 as a
  survivor. Mutants 105 and 108 (framer registers) are argued equivalent by
  reading the RTL, not by a proof tool (`tb/README.rst`).
- On the repaired RTL (CI dry run of 71d1327) sign-off's mutants check
  passes its bars, but its new draw leaves survivors that no test catches
  yet: 13 (`u_core_reset_seen.stage1` stuck at 1), 22 (a segmenter's
  `channel_odd` in `channel_full`), 23 (a write crossbar push term inverted)
  and 98 (a write crossbar grant comparison stuck at 1), beside 11, 99, 107
  and 110 as before.
- Timing at global route is far from the placement estimate: on route-16,
  nets with pins just below and just above the macro row take 5 to 9 times
  their placement capacitance, because global route sends them along the
  macro edges to a channel or round the ends. The segmenters straddle the
  row at the density of 0.35, and exclusive regions that kept them south
  spread every unit along the strip instead (`runs/route_16.rst`).
- The antenna repair of the global-route stage inserted 10,998 diodes, up to
  55 on one net where it cannot mend the ratio (GRT-0243). Of five such nets
  that were read, two are long scan connections and two drive SRAM address
  pins. The route stage then found 342 nets still over the ratio and
  repaired them with 1,814 more diodes.
- Placements that held the units to the plan's bands either spread them to
  the ends again (0.35) or overflowed global route (0.55), see
  `runs/route_14.rst`.
- The worst setup path on gate-18 at sign-off is the link table read
  (`link_phase` to `read_part`, -2.30 ns), then the segmenter decode (lane
  word wire and fair share lookup in one cycle) and the allocation request
  into the total occupancy. Run rtl-20 (`runs/rtl_20.rst`) restructures all
  three exactly, proved equal to the RTL, for 19,683 more cells; it is kept
  as a diff, and run-20 has the RTL without it. Placed (rtl-21), its first
  global route did not clear its overflow in 50 extra rounds, so the added
  cells crowd the route and the change is not taken yet. The
  framer paths have no exact fix yet.
- The ECO stage (`make flow-eco`) repairs on extracted parasitics. Up to
  run-20b every net that it created or changed carried no parasitics for
  the rest of the session (EST-0027), so its estimate was optimistic for
  those nets: run-20b estimated -0.366 ns, and the extraction after the
  route read -1.606 ns (an `a21oi_4` whose net grew from 0.128 to 0.331 pF,
  and a 0.64 pF net whose wire alone takes 1.77 ns). Since e792261 every
  net is estimated from placement before the extraction is read, with the
  wire scaled to the extracted one, and a second round repairs on the first
  round's extraction (`runs/run_21.rst`). With every net estimated, a buffer
  move or removal stops the session (RSZ-0074, GRT-0703), so the setup
  repair only sizes cells and swaps pins. Its
  detailed route stopped on run-20 with DRT-1231 on RESET_B pins of the
  core reset tree (two, then three more), a second route in the same
  session read 117,557 violations in round 0, and the stage now ends the
  session, reroutes the named nets in a new attempt and reroutes every net
  to an asynchronous reset or set pin with the edits (`runs/run_20.rst`).
  Before 005896a its extraction reordered the wires in the session that
  then wrote the database, which dropped the router's 19,414 min-area
  patches of gate-18 (5,912 met3 islands at sign-off).
- Design repair on the routed layout finds nets over the slew or load
  limit that it does not mend, since its Steiner estimate misses the routed
  wire (a link table row's Q: 171 fF extracted, about 50 fF estimated);
  the ECO stage puts a buffer beside their drivers (126 nets on gate-18's
  database, 46 on run-20's), among them SRAM read data pins over their own
  27.6 fF. Whether that clears them is shown only by the next extraction.
- Sign-off's `rtl` check failed on gate-18's final netlist in one run and
  passed in the next on the same files, which we did not explain. Yosys had
  widened 34 register arrays and named each flop by its widened row, so that
  names paired different bits. Synthesis now keeps the arrays unwidened, and
  its netlist passes `rtl` with every register proved on the first reading,
  but it has not been through the back end.
- The core clock has missed its limits in five trees: route-16's H-tree
  (5.61 ns, 1.96 ns routed), clock-17 (5.54 ns, 2.00 ns at global route),
  gate-18 with the rows at their gates (5.02 ns, 1.45 ns routed), and
  clock-19 with gate quarters in place of the gate spine, estimated at
  4.15 ns and 0.78 ns at global route (`runs/clock_19.rst`) but 4.96 ns and
  1.30 ns on run-20's routed database and 5.38 ns and 1.70 ns after
  run-20b's ECO routed its wide nets again (`runs/run_20.rst`). Every sink
  sees about 6.4 mm of trunk from the west pin, and the link table rows
  behind their gate quarters are the latest registers. The limits stay open
  in `signoff/pending`.
- The ECO stage's detailed route left 30 of the 32 clock nets with a wire
  rule open on run-20 (a piece next to the edits routed anew, the rest of
  the old wide wire gone), with zero router violations and
  `design_is_routed` passing. The stage now takes those nets' wires off
  with the edits, which cost run-20b 0.42 ns of clock insertion, and
  `flow/spef_opens.py` fails the stage on any open in its extraction. The
  route stage, which routes the wide nets from nothing, left none on
  run-20; it is checked only by the same script at the start of the ECO
  stage.
- A whole sign-off run holds about 14 GB in its own process. Beside a
  14 GB ECO route the kernel killed it (run-20), so a sign-off runs alone.
- The ECO stage's database comes only after its antenna repair and the
  route after the diodes. On run-21 the second round's route of the edits
  took 2 h 16 min (run-20b's first round: 31 minutes), its repair_antennas
  put in 828 diodes, and the route after them is slow too, so a stop in
  that route lost the whole round. Since this was found, a round also
  writes `6_2_NAME-edits.odb` once the route of its edits has no violation,
  and `ECO_FROM_EDITS=1` starts the round again from it at the antenna step.
  That path has not been run yet.
- The antenna repairs after detailed routing (route stage and ECO) run
  repair_antennas with five iterations, for which the tool warns that it
  should run one when it works from detailed routes (GRT-0121). On run-21
  its five iterations put 828 diodes on 129 nets (516, 168, 110, 33, 1).
  Whether one iteration leaves more antenna nets has not been tried.
- The ECO's setup repair only sizes and swaps pins (the detour chains are
  removed ahead of its incremental global route, not by the repair), and its long-wire
  buffering by repair_design takes no account of timing: on run-21 that
  buffering first took the estimate from -1.606 to -1.884 ns.
- The global-route stage's repair_design still builds detour chains on
  SRAM read nets (`runs/run_24.rst`); since 4e44cb9 the ECO rounds remove
  them (35 chains with 203 buffers on run-24), but the global-route stage's
  own repair and the route stage still time and route them. A fix in that
  stage has not been made or run.
- The functional ECO rounds repair hold with the test controls at 0, so
  only the shift round (since 2b30465) sees the shift mode: on run-24 the
  split of an APB clock net broke shift hold from `scan_in[4]` (-0.055 ns
  at ff in sign-off). On run-25 the shift round repaired it (-0.069 to
  +0.076 ns at ff by its own extraction, shift hold +0.074 ns at ff in
  sign-off), but the round as committed (signal port nets only, marks taken
  off after the repair) has not run.
- The same clock net split left a functional hold miss of -0.006 ns at ff
  on run-25 by the ECO's own extraction (`u_apb_regs/u_status_sync/stage1[1]`
  to `sync_out[1]`); sign-off's extraction reads every hold path of run-25
  at +0.073 ns or more, so the two extractions disagree there.
- The ECO's recovery repair works on its own timing, with a 0.25 ns margin
  since 2b30465; on run-24, without the margin, it sized nothing while
  sign-off read -0.207 ns. On run-25 it sized 9 buffers, and sign-off reads
  recovery at +0.032 ns.
- Run-25's global-route stage did not repeat run-22's (-6.08 against
  -2.26 ns before its repair, -2.34 against -1.96 ns after) although every
  stage through the tree did, on the same thread count; the cause was not
  found.
- The ECO's clock pin threshold (0.22 ns at ss for 150 ps at tt) rests on
  the ratio of run-22's sign-off slews at ss and tt (1.57 to 1.60); the ECO
  session loads no tt corner.
- Antenna repair after global route puts diodes on long single wires that
  design repair left between a repeater and a few gates (450 to 1,900 um,
  up to 55 diodes on one net), which a diode cannot mend; a long-wire limit
  in repair was tried and stopped unjudged (`runs/gate_18.rst`).
- Antenna repair after global route puts diodes on nets that repair_design
  has already sized, and those nets carry the remaining slew and capacitance
  misses.

## Documents

- `doc/specification.rst`: function, structure, clocking, floorplan and
  budgets, with every size and margin derived.
- `doc/interface.rst`: ports, lane and link words, the register map, and the
  outcome wherever requests meet on one resource.
- `doc/design_review.rst`: the faults found in review, their fixes and the
  test or run that covers each.
- `tb/README.rst`: the test plan. `model/README.rst`: the reference model.
- `runs/`: the run table (`runs/runs.csv`) and a record of each run that
  decided something.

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
