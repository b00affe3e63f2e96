# LMUX

LMUX is the time-slice link multiplexer of a detector readout chip. It takes
hit data from four source-synchronous digitizer lanes, cuts it into
per-channel microslices at each slice marker, buffers it in four 512 x 32
SRAM banks with two 256 x 32 descriptor banks, and sends every closed slice
as a framed stream with CRC-16 over two 32-bit links. Configuration and
counters sit behind an APB slave. The block is one flat level, `lmux`, in
sky130hd at 83.3 MHz (12.0 ns), with 12 channels per lane.

![Routed layout of gate-18](runs/lmux_gate18.png)

Gate-18 after the detailed router reached zero violations, drawn by `scripts/layout_picture.py` (as `make flow-layout-picture` does) from the route stage's database, before the ECO stage and fill. The six SRAM macros form the middle row, and the logic of the south and north bands is shaded by its density, darker where the cells cover more of the core. The dark blocks at the east end are the link table's rows, gathered at their clock gates. The core clock trunk is drawn in red, the signal pins on the die edge in green with the clock pins in red, and the met4 and met5 power grid shows in pale lines where no logic covers it.

LMUX is not signed off. The outline is fixed (see the specification, Outline at
RTL freeze), and the flow has every stage from RTL to GDS. Route-13
(`runs/route_13.rst`, flow of commit 8317d82) ran `make signoff` with two study
settings, no timing repair after global route and one round of the detailed
router, and left 301,289 router violations. The causes of its misses were then
measured and fixed stage by stage (`runs/route_14.rst`, `runs/lanes_14.rst`,
`runs/electrical_14.rst`). Route-16 (`runs/route_16.rst`, flow of commit e9adcd8) took the
committed flow from route-15's clock tree through global and detailed
routing: global route had no overflow, and the detailed router reached zero
violations in 14 rounds. The whole sign-off of its layout (fill and GDS
taken from the route without the ECO stage) ended `SIGNOFF FAIL` with 24
checks passed: DRC, LVS, routing, IR drop and power pass, and setup at ss
misses by 4.07 ns, because wires along the strip sit inside one cycle. Our
lane report passes on it, and our clock report fails (5.61 ns insertion).
Run rtl-17 (`runs/rtl_17.rst`, commit d445040) then pipelined the RTL so that
no cycle carries more than one strip-long wire, keeping every cycle at the
link ports. Run gate-18 (`runs/gate_18.rst`, commit 1430de6) gathers each link
table row's flops at its clock gate after global placement and took that RTL
through detailed routing: zero router violations, 36 antenna nets, and before
the ECO stage setup at ss misses by 2.30 ns (331 ns in all, against route-16's
4.03 and 9,323), hold at ff by 0.11 ns, and recovery passes. Our clock report
reads 5.02 ns insertion and 1.45 ns derated skew on it. Its ECO stage, fill,
GDS and sign-off have not run. Every open item stands in `signoff/pending`.

| target | limit or goal | measured | run, commit |
|---|---|---|---|
| bench runs on the RTL | every run passes | 18 of 18 items pass | sign-off bench, RTL of d445040 with the bench of 834f5d9 |
| workload occupancy | at least 75% | 75.00% | bench `test=workload`, 7ff63c2 and d445040 (equal) |
| workload truncated words | 0 | 0 | bench `test=workload`, 7ff63c2 and d445040 (equal) |
| workload drained | 100% | 100.00% | bench `test=workload`, 7ff63c2 and d445040 (equal) |
| workload slices | at least 16 | 20 | bench `test=workload`, 7ff63c2 and d445040 (equal) |
| workload peak occupancy | at least 15 blocks under the watermark of 476 | 278 blocks, 198 under | bench `test=workload`, 7ff63c2 and d445040 (equal); reference model 290 |
| coverage of the RTL | 90% of lines and of branches | 99.69% of lines, 98.92% of branches | sign-off coverage, d445040 |
| mutants caught | 85% of all, 70% in control logic | 29 of 30 (survivor 11), 16 of 20 in control (survivors 97, 98, 105, 108; 1 proved equivalent in each set) | sign-off mutants, RTL of d445040 with the bench of 834f5d9 |
| cells after synthesis | at most 250,000 | 132,970 in all, 124,471 logic cells | route-13 synthesis (not judged by sign-off since the limit changed) |
| core outline | 46% starting utilization, about 5:1; die area at most 6,230,000 um2 (goal) | 5,519 x 1,102 um core, 5,539 x 1,124 um die (6,227,698 um2) | route-13 |
| utilization of the final layout | at most 68% | 51.2% | route-16 study layout, e9adcd8 |
| setup at ss, func | slack at least 0 | -2.30 ns before the ECO stage, 331 ns in all (open); route-16's final layout -4.07 ns, 7,050 of 50,223 endpoints | gate-18 route stage, extracted by the ECO stage, 1430de6; route-16 sign-off, e9adcd8 |
| setup at tt and ff, func; shift at every corner | slack at least 0 | +2.00 ns tt, +2.07 ns ff; shift +1.24 ns ss | route-16 sign-off, e9adcd8 |
| hold at every corner, both modes | slack at least 0 | -0.11 ns at ff before the ECO stage (open); route-16's final layout -0.81 ns ss, -0.57 ns tt, -0.35 ns ff, only on scan hops between link table rows behind different clock gates | gate-18 route stage, extracted by the ECO stage, 1430de6; route-16 sign-off, e9adcd8 |
| core clock insertion at ss | at most 4.0 ns | 5.02 ns latest on the routed layout, behind the link table's row gates (open); route-16 5.61 ns | our clock report on gate-18's route, 1430de6; route-16, e9adcd8 |
| core clock skew at ss | at most 0.7 ns derated | 1.45 ns on the routed layout (open); route-16 1.96 ns | our clock report on gate-18's route, 1430de6; route-16, e9adcd8 |
| clock pin slew at tt | at most 150 ps | 195 of 24,389 pins over, 1,285 ps worst, at link table rows (open) | route-16 sign-off, e9adcd8 |
| lane capture window, spread | met at both corners, spread at most 0.6 ns | margins at least 0.887 ns, spread at most 0.032 ns at both corners (doc/lane_report.rst) | route-16 study layout, e9adcd8 |
| lane clock minus data at ss | under 0.5 ns | at most 0.209 ns | route-16 study layout, e9adcd8 |
| slew, capacitance, fanout | none over their limits | 1,369 pins over the slew limit and 159 over capacitance at ss, most on nets loaded with antenna diodes after repair (open) | route-16 sign-off, e9adcd8 |
| global route overflow | none | 1 in the gcell at bank 2's top edge, carried to the detailed router, which cleared it | gate-18, 1430de6 |
| detailed route violations | none | 0 after 12 rounds (2 h 02 min on 8 threads), and 0 again after the stage's antenna repair (48 min) | gate-18, 1430de6 |
| DRC, LVS, antennas | none | DRC 0 by the kit's deck, LVS passes (SRAMs as black boxes), 38 antenna nets (open) | route-16 sign-off, e9adcd8 |
| static IR drop | at most 3% per rail | 0.054% VDD, 0.061% VSS | route-16 sign-off, e9adcd8 |
| power at tt with the workload's activity | | 242.5 mW, SRAMs estimated | route-16 sign-off, e9adcd8 |
| gate simulation, equivalence, RTL match, structure, crossings, placement, macros, grid, power, corners, parasitics, constraints | sign-off | pass | route-16 sign-off, e9adcd8 |
| CI wall time | about 20 minutes | 28 min 47 s with six threads, beside a detailed route on eight threads and a global route; 15 min 39 s on 503831a beside another build's routing | CI dry runs of clean clones of c05ebfd and 503831a (`runs/ci_time.rst`) |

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
- The core clock meets neither limit on the routed layout. On route-16 the
  link table's gate leaf nets ran 300 to 670 um to scattered flops and took
  antenna diodes; gate-18 gathers each row at its gate, which shortened them
  to 33 um at the median and took the diodes on clock nets from 1,202 to 29.
  Insertion fell from 5.61 to 5.02 ns and derated skew from 1.96 to 1.45 ns,
  but the latest registers are still the table's rows, now behind the gate
  spine, branches and clkinv_4 groups above the gates.
- The worst setup path on gate-18 is still the segmenter decode (lane word
  wire and fair share lookup in one cycle), followed by the link table read
  and the allocation request into the total occupancy.
- The ECO stage (`make flow-eco`) was too slow for the closing run on
  route-16: its repair touched 6,488 nets, their incremental global route
  took 1 h 35 min, and its detailed route had not left round 0 after 1 h 40
  min, when it was stopped (`runs/route_16.rst`). It now locks every
  unchanged cell around legalization, so that only new and resized cells
  move. On gate-18 that took the nets routed again from 6,488 to 2,692,
  but the run was stopped in its incremental route, so it has not finished.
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
| `make test` | the test command that CI runs, with its steps side by side: the model self-check, the flow through global placement with both timing reports, the early sign-off run and the floorplan and scan check, `signoff run --only lock,design,bench,coverage,mutants`, and the bad-input cases of the flow's checks and the bench (the flipped directed word, the late framer copy and the stuck occupancy bit) |
| `make bench` | all bench runs on the RTL with Verilator |
| `make flow` | synthesis to detailed placement, with timing reports in both modes |
| `make flow-gds` | the flow on to the clock tree, routing, the ECO on the routed database (`make flow-eco`: repair on extracted parasitics and a route of what it touched), fill, the final database and the GDS |
| `make flow-layout-picture` | a PNG of the final database (macros, logic density, clock trunk, power grid and pins), in the build folder |
| `make signoff` | `make flow-gds`, then the whole `signoff run signoff/lmux.toml`, then our own checks (`make -f checks/checks.mk checks`) |
| `python3 model/workload.py` | the workload budgets of the reference model |

`build/` holds every result and is never committed; `make` rebuilds it from
the committed files.
