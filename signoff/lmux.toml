include = "signoff/lmux.limits.toml"
design = "design.json"
patience = 4

# The flow's build folder; a run on another folder sets it with -D flow=FOLDER.
[vars]
sram = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros"
flow = "build/flow"

[files]
synth = "$flow/synth/lmux.v"
odb = "$flow/final/lmux.odb"
gds = "$flow/final/lmux.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/lmux.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lmux.sdc"]

# PORTS
# apb_rst_done is an APB output of this design that the locked port list does not name;
# it takes the APB output budget of the specification.
[[timing.port]]
name = ["apb_rst_done"]
modes = ["func"]
output_ns = [0.0, 22.0]
load_ff = 20

# LANE CAPTURE REGISTERS
# The plan hangs the 17 capture registers of each lane one level under the lane clock root, so that the
# pin window holds at both corners, while the FIFO side takes a deeper branch of the same clock.
[[timing.offset]]
name = ["u_lane_rx*/capture_data*_reg", "u_lane_rx*/capture_frame_reg"]
reason = "source-synchronous capture: these registers are clocked ahead of the rest of their lane clock on purpose, and the lane report judges their window at both corners"

# MACROS
# The lef is the flow's run-time copy with antenna gate areas on the inputs. The kit ships a typical
# Liberty only, which every corner then reads, and the SDC gives the SRAMs their 10% derate for it.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds = "$sram/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
lib = { typical = "$sram/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["$sram/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds = "$sram/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
lib = { typical = "$sram/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model = ["$sram/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# The SRAM Liberty limits address and mask slew to 0.04 ns, which no cell meets.
[[timing.macro_pin]]
name = ["u_bank*/u_macro/addr0*", "u_bank*/u_macro/addr1*", "u_bank*/u_macro/wmask0*",
        "u_desc*/u_macro/addr0*", "u_desc*/u_macro/addr1*", "u_desc*/u_macro/wmask0*"]
reason = "the kit's SRAM Liberty sets a 0.04 ns slew limit on these pins that no standard cell meets; they are held to the SDC's limit"

# RESET CROSSINGS
# The scan shift mode holds every reset off through scan_mode and is not searched, so these
# entries are for the functional mode alone. A capture mode would need entries of its own.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "reset pins, asserted at any time and released through their own synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2_reg"]
to = ["u_lane_rx*.u_lane_reset.stage*", "u_apb_regs.u_core_reset_seen.stage*"]
modes = ["func"]
reason = "the synchronized core reset clears each lane, and is released again in each domain; in the APB domain it only sets a status flag, which a synchronizer brings to the handshakes"

# LANE FIFOS
# Synthesis merges the top bit of each Gray pointer with the same bit of its binary count.
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx*.write_gray[*]_reg", "u_lane_rx*.write_bin[4]_reg",
        "u_lane_rx*.read_gray[*]_reg", "u_lane_rx*.read_bin[4]_reg"]
reason = "Gray-coded FIFO pointers, one bit changing per write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx*.overflow_lane_reg"]
reason = "sticky overflow flag, cleared only by reset"

[[crossing]]
scheme = "qualified"
from = ["u_lane_rx*.fifo_mem[*][*]_reg"]
to = ["u_lane_rx*.word_data[*]_reg", "u_lane_rx*.word_frame_reg"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written"

# APB CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_req_reg", "u_apb_regs.cfg_ack_reg", "u_apb_regs.cnt_req_reg", "u_apb_regs.cnt_ack_reg"]
reason = "four-phase request and acknowledge of the configuration copy and the counter read"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_rx*.u_overflow_sync.sync_out_reg", "u_write_xbar.wq_overflow_reg", "u_apb_regs.u_core_reset_seen.stage2_reg"]
to = ["u_apb_regs.u_status_sync.stage1*"]
reason = "status levels: the sticky overflow flags, and the core reset as caught in the APB domain, which also holds back the APB end of both handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snapshot_slice_length[*]_reg", "u_apb_regs.snapshot_watermark[*]_reg",
        "u_apb_regs.snapshot_map[*]_reg", "u_apb_regs.snapshot_quota[*]_reg"]
reason = "the snapshot is held while the request is up, and the core copies it after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.count_request_index[*]_reg"]
reason = "the counter index is held while the request is up, and the core takes it after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.count_hold[*]_reg"]
reason = "the counter value is held while the acknowledge is up, and APB takes it after the synchronized acknowledge"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte address bits, which the interface ignores since every register is a 32-bit word"

# POWER
# The workload run prints no time that could bound a window, so its whole run counts, reset and drain included.
# Typical is the one corner at which the SRAMs have a Liberty of their own.
# No sources: the met5 straps are the block's supply pins, and the drop is fed over all of them.
[power]
workload = "test=workload"
mode = "func"
corner = "tt_025C_1v80"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in before placement and stitched after it; the RTL ties scan_out low"
