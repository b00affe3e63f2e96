# DESIGN
export DESIGN_NAME = lmux
export PLATFORM = sky130hd
export RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
export SDC_FILE = flow/constraints/lmux.sdc

# KIT
export PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export SLOW_LIB = $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB = $(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export DONT_USE_CELLS = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*
export TIE_CELL = sky130_fd_sc_hd__conb_1
export TAP_CELL = sky130_fd_sc_hd__tapvpwrvgnd_1

# SYNTHESIS
export CLOCK_PERIOD_PS = 12000
export SYNTH_KEEP_HIERARCHY = 1

# FLOORPLAN
# The outline holds macros, scan cells, taps and the tree at 46% and about 5:1 (make flow-outline).
export START_UTILIZATION = 46
export PLACE_UTILIZATION_ROOM = 8
export CORE_WIDTH = 5519
export CORE_HEIGHT = 1104
export CORE_MARGIN = 10
export MACRO_CHANNEL = 70
export MACRO_HALO = 4
# The SRAMs' top-edge pins reach 1.06 um into the macro. At 1.0 their foot lay in the gcell row
# below the grid line, which the macro fills, and global route kept about 100 gcells of overflow there.
export MACRO_TOP_OFFSET = 1.5

# POWER GRID
export STRAP_WIDTH = 1.6
export MET4_PITCH = 54.28
export MET5_PITCH = 27.2

# SCAN
export SCAN_MAX_CHAIN = 2000

# PLACEMENT
# The cells take 30% of the free core at global placement. At a density of 0.60 they packed round the
# macro row and left the ends empty, which global route then filled to every track (route-12b), so the
# target is set near the utilization and the cells cover the core.
export PLACE_DENSITY = 0.35
export GPL_ARGS =
# Free sites kept on each side of every cell by legalization, for the router's pin access.
export CELL_PAD_SITES = 0
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export REPAIR_MAX_FANOUT = 24

# REPAIR AFTER LEGALIZATION
# A short pass that wins back what legalization lost, so it is bounded in iterations.
export LATE_REPAIR_MARGIN = 0.05
export LATE_REPAIR_TNS = 20
export LATE_REPAIR_ITERATIONS = 600

# CLOCK TREE
# The core clock tree is built in flow/clock_trunk.tcl. The tree builder grows only the lane FIFO
# and APB trees, with the root buffer and buffers below. Leaves of both hold at most CTS_CLUSTER_SIZE
# clock pins within CTS_CLUSTER_DIAMETER um, so that the clock-pin slew stays within 150 ps at tt.
export CTS_ROOT_BUFFER = sky130_fd_sc_hd__clkbuf_16
export CTS_BUFFERS = sky130_fd_sc_hd__clkbuf_8
export CTS_CLUSTER_SIZE = 14
export CTS_CLUSTER_DIAMETER = 60
export CTS_HOLD_MARGIN = 0.1

# ROUTING
# Without a reserve global route planned 48% of met1 and 5% of met4, and the router could not realize
# met1 over the cells' pin access (route-13: 301,289 violations after round 0). With half of met1 and
# 0.3 of met2 held back, global route still had no overflow (12 min) and round 0 left 123,100
# (route-14b). A reserve of 0.7 and 0.4 had not cleared its overflow after 45 minutes.
# With the H-tree and the new reset and scan enable trees, 0.5 left 65 overflow in 52 gcells at the
# macro row's top edge over descriptor bank 0 and at the bank 1 channel mouth (route-15); 0.45 on met1
# routed that database with none, in 18 minutes (route-16a).
# On the present RTL (run-32, 167,690 cells at 41%) 0.45 and 0.3 left 8,194 gcells of overflow after
# five iterations on the repaired placement and 11,107 on the tree's database, mostly horizontal in the
# north band over the descriptor banks and nets detoured over the macros at zero capacity; 0.25 and
# 0.15 left 1,283 and 1,259, and the stage's global route ended with 1 gcell (then none). The detailed
# router has less met1 in hand for pin access than at route-16a.
export GRT_LAYER_ADJUSTMENTS = met1 0.25 met2 0.15 met3 0 met4 0
# One gcell at bank 2's top edge keeps an overflow of 1 on its read data pins after every extra round
# (rtl-17: 5 in 2 gcells, gate-18: 1), so the overflow is carried to the detailed router, which must
# clear it. The stage still prints the count and keeps the report.
export GRT_ALLOW_CONGESTION = 1
# Repair after global route is bounded like the one after legalization.
export GRT_SETUP_MARGIN = 0.05
export GRT_HOLD_MARGIN = 0.0
export GRT_REPAIR_ITERATIONS = 600
export DIODE_CELL = sky130_fd_sc_hd__diode_2
# The ECO stage repairs by default; 0 passes the routed database on after its extraction and report.
export ECO_REPAIR = 1
# The ECO stage puts this buffer beside the driver of each net that its extraction still finds over
# the slew or load limit after repair_design (a flop's Q or an SRAM's dout1 on a long routed wire).
export ECO_DRIVE_BUFFER = sky130_fd_sc_hd__buf_8
# and this one beside each gate that still breaks the antenna rule after its diodes, so that the
# long wire ends on the larger input.
export ECO_ANTENNA_BUFFER = sky130_fd_sc_hd__buf_8
# 1 runs that antenna round (the buffers, a route of their nets, diodes and one more route); 0 leaves
# it out. On run-20 the round took 9 antenna nets to 2 and cost two full detailed-route passes of about
# 35 minutes each on 14 threads, which left no time for a sign-off run in the same session; it is off
# until the ECO's own routes are faster.
export ECO_ANTENNA_ROUND = 0
# The ECO's repair_design buffers wires longer than this (um) by the placement estimate. It is the
# best repeater distance that repair_design gives for rc.tcl's scaled wire (RSZ-0065: 2,588 um). At
# 1000 um, run-21's second round buffered 243 long wires with 309 buffers, its estimate went from
# -1.606 to -1.884 ns, and the route of its edits took 28 rounds (2 h 16 min).
export ECO_MAX_WIRE_LENGTH = 2600
# ECO rounds, 1 or 2. The second round repairs on the first round's own extraction, since the first
# round estimates the nets that it creates or changes, and its routed result reads worse (run-20b:
# -0.366 ns estimated, -1.606 ns extracted).
export ECO_ROUNDS = 2
# The ECO removes detour chains (flow/eco_fixes.tcl): buffer strings whose loads lie within
# ECO_DETOUR_DIRECT um of their driver and whose path is over ECO_DETOUR_RATIO times that and
# ECO_DETOUR_EXCESS um longer. On run-22's final layout these limits found 35 chains with 203 buffers,
# 30 of them on SRAM read data into u_read_xbar, the worst 21 buffers and 2,317 um for 17 um.
export ECO_DETOUR_DIRECT = 200
export ECO_DETOUR_RATIO = 3
export ECO_DETOUR_EXCESS = 300
# A register clock pin over this slew at ss (ns) is taken as over sign-off's 150 ps at tt (run-22:
# ss read 1.57 to 1.60 times tt on clock pins; 0.22 ns at ss is about 138 ps at tt). Its net's driver
# is sized up, or its loads beyond ECO_CLOCK_SPLIT um get a clkbuf_16 beside the driver.
export ECO_CLOCK_SLEW_SS = 0.22
export ECO_CLOCK_SPLIT = 300
# The recovery step sizes up the buffers of every reset recovery path at ss whose slack in the ECO's
# own timing is under this margin (ns). Run-24's second round read its recovery as met, and sign-off
# then read -0.207 ns on two core reset endpoints.
export ECO_RECOVERY_MARGIN = 0.25
# 1 adds a last ECO round (eco_shift) in the scan shift mode: the SDC is read with that mode, and the
# round repairs hold only, with ECO_SHIFT_HOLD_MARGIN (ns) at ss and ff, since sign-off's tt read
# worse than its ff on run-24's shift path (-0.062 against -0.055 ns). The functional rounds see no shift path,
# and on run-24 a clock net split by the first round broke one (scan_in[4] to an APB register's SCD,
# -0.062 ns at tt in sign-off). 0 leaves the round out.
export ECO_SHIFT_ROUND = 1
export ECO_SHIFT_HOLD_MARGIN = 0.1
# The detailed router's result depends on its thread count, which is therefore set here and not by
# NUM_THREADS. The route and ECO stages take most of the flow's time, and run with 14 of 15 cores.
export ROUTE_THREADS = 14
# A study may stop the detailed router after this many rounds; 0 routes to the end.
export DRT_END_ITERATION = 0
export FILL_CELLS = sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
