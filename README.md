# LMUX

LMUX is the time-slice link multiplexer of a detector readout chip. It takes
hit data from four source-synchronous digitizer lanes, cuts it into
per-channel microslices at each slice marker, buffers it in four 512 x 32
SRAM banks with two 256 x 32 descriptor banks, and sends every closed slice
as a framed stream with CRC-16 over two 32-bit links. Configuration and
counters sit behind an APB slave. The block is one flat level, `lmux`, in
sky130hd at 83.3 MHz (12.0 ns), with 12 channels per lane.

![Global-routed placement of route-12b](runs/lmux_route12b.png)

Cells (blue), SRAMs (grey) and channel blockages (tan) of route-12b after global route, drawn by `scripts/picture.sh`.

LMUX is not signed off. The RTL is frozen (see the specification, Outline at
RTL freeze), and the flow has every stage from RTL to GDS. The first pass,
route-12b (`runs/route_12b.rst`), skipped timing repair after global route and
reached the end of the detailed router's first round, with 476,663 violations
left, but no routed database or GDS within its session, so the whole sign-off
has not run yet. The figures below name the run that gave them (see
`runs/runs.csv`).

| target | limit or goal | measured | run |
|---|---|---|---|
| bench runs on the RTL | every run passes | 10 of 10 pass | `signoff run --only bench`, CI |
| workload occupancy | at least 75% | 75.00% | bench `test=workload` |
| workload truncated words | 0 | 0 | bench `test=workload` |
| workload drained | 100% | 100.00% | bench `test=workload` |
| workload slices | at least 16 | 20 | bench `test=workload` |
| workload peak occupancy | at least 15 blocks under the watermark of 476 | 278 blocks, 198 under | bench `test=workload`; reference model 290 |
| coverage of the RTL | 90% of lines and of branches | 99.40% of lines, 98.86% of branches | `make bench-coverage`, CI |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 27 of 30, 19 of 20 | `signoff run --only mutants`, CI |
| cells after synthesis | 105,000 logic cells (1.5 x 70,000) | 124,350 logic cells, 132,873 in all (open) | synth-12 |
| core outline | 46% starting utilization, about 5:1 | 5,519 x 1,104 um core, 5,539 x 1,124 um die | place-12r |
| core clock insertion at ss | at most 4.0 ns (plan 3.7) | 6.15 ns latest, 5.24 ns mean (open) | route-12b, after the tree |
| core clock skew at ss | at most 0.7 ns derated (plan 0.4 structural) | 1.97 ns derated, 1.79 ns structural (open) | route-12b, after the tree |
| lane capture window, spread | met at both corners, spread at most 0.6 ns | met, worst setup margin 1.25 ns, hold 0.83 ns, spread 0.595 ns | route-12b, after the tree |
| lane clock minus data at ss | under 0.5 ns | 0.264 ns worst | route-12b, after the tree |
| setup WNS at ss after the tree | | -0.66 ns func, TNS -302 ns | route-12b |
| global route overflow | none | 87 in one gcell (route-12b, no reserve; 232 in 120 gcells with the SRAM tops at 1.0 um) | route-12b |
| setup WNS at ss after global route | | -14.54 ns without repair (route-12b); -2.50 ns after 1,568 repair moves (stopped run) | route-12b |
| detailed route violations | none | 476,663 after round 0 of 14 threads, 61 min | route-12b |
| gate simulation, equivalence, RTL match, structure, crossings, placement, macros, grid | sign-off | pass on the final netlist and placement of route-12b's global-routed database | route-12b |
| setup and hold at all corners, IR drop, DRC, LVS | sign-off | not run: no routed database yet | |
| CI wall time | about 20 minutes | 95 min on a loaded machine (commit eebaa9f, niced beside a 14-thread router); 34 min 30 s unloaded at commit 6a3afb0 before the mutants and coverage joined | CI dry run |

Every open item stands in `signoff/pending` with its figure or cause.

Known weaknesses, found by the bench and the layout runs:

- The framer can leave up to 8 idle cycles between the last table word and the
  first payload word of a frame, when the first channel with data is late in
  the table, while the specification allows gaps only for bank conflicts. The
  bench allows 10 such cycles before the first payload word and no gap after
  it. The workload is not affected.
- The synthesized netlist is almost four times the 35,000-cell estimate (see
  the specification, Channel count), and the sign-off size check fails.
- The core clock misses both its limits. The trunk alone takes about 3 ns at
  ss, the trees under the taps 2.2 to 2.6 ns more, and the gated rows of the
  link table come up to 0.6 ns after the ungated flops of their tap.
- Timing repair after global route has not run in a completed pass. With
  global-route parasitics, long nets of the buffer manager that detour round
  the macro row carry slews of 2 to 5 ns. A repair run on the same tree
  (route-12b, stopped) took setup from -10.6 ns to -2.5 ns in 1,000 moves.
- The mutant bench leaves mutant 99 (an earlier restart of a continuing
  burst) unseen, since the bench checks pauses and not the start cycle of a
  burst.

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
| `make test` | the test command that CI runs: the model self-check, the flow through global placement with the early sign-off run and the floorplan and scan check, `signoff run --only lock,design,bench,mutants`, the bad-input cases of the flow's checks and the bench, and the coverage bar with its bad case |
| `make bench` | all bench runs on the RTL with Verilator |
| `make flow` | synthesis to detailed placement, with timing reports in both modes |
| `make flow-gds` | the flow on to the clock tree, routing, fill, the final database and the GDS |
| `make signoff` | `make flow-gds`, then the whole `signoff run signoff/lmux.toml`, then our own checks (`make -f checks/checks.mk checks`) |
| `make bench-coverage` | line and branch coverage of the RTL over every bench run, failing below 90% |
| `python3 model/workload.py` | the workload budgets of the reference model |

`build/` holds every result and is never committed; `make` rebuilds it from
the committed files.
