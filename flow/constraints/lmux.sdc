# MODE
# Sign-off sets SIGNOFF_MODE; the flow runs without it in the functional mode.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "lmux.sdc: unknown mode $mode"
}
set period [dict get {func 12.0 shift 40.0} $mode]
set apb_period 40.0

# CLOCKS
create_clock -name core_clk -period $period [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name lane${lane}_clk -period $period [get_ports lane${lane}_clk]
}
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
if {$mode eq "func"} {
    # Functional mode: scan_mode releases the reset bypass, and scan_en selects the functional
    # data input of every scan flop and lets the clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_mode]
    # See the line above: scan_en is held low in functional operation.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Shift mode: scan_mode holds every asynchronous reset inactive.
    set_case_analysis 1 [get_ports scan_mode]
    # Shift mode: scan_en selects the scan data input and opens every clock gate.
    set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they take a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# ELECTRICAL
# The SRAM Liberty limits address and mask slew to 0.04 ns, which no cell meets;
# those pins are held to this limit instead.
set_max_transition 1.5 [current_design]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set link_ports [get_ports {link0_* link1_*}]
if {$mode eq "func"} {
    set_load 0.010 $link_ports
} else {
    set_load 0.020 $link_ports
}
set_load 0.020 [get_ports {apb_prdata* apb_rst_done scan_out*}]

source /opt/signoff/sdc.tcl

# PORT GROUPS
set lane_ports {}
foreach lane {0 1 2 3} {
    dict set lane_ports $lane [get_ports [list lane${lane}_data* lane${lane}_frame]]
}
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_rst_done}]
set test_inputs [get_ports {scan_en scan_mode}]

# Scan chains by domain: one for each lane, one for APB, and the rest in the core.
set chain_clock {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
    if {$chain < 4} {
        dict set chain_clock $chain lane${chain}_clk
    } elseif {$chain == 4} {
        dict set chain_clock $chain apb_clk
    } else {
        dict set chain_clock $chain core_clk
    }
}

if {$mode eq "func"} {
    # LANES
    # Lane data is centre-aligned to its forwarded clock and timed against that clock at its pin.
    foreach lane {0 1 2 3} {
        set_input_delay -clock lane${lane}_clk -max 9.5 [dict get $lane_ports $lane]
        set_input_delay -clock lane${lane}_clk -min 1.0 [dict get $lane_ports $lane]
    }

    # CORE CLOCK PORTS
    set core [at_mean_arrival core_clk]
    set_input_delay {*}$core -max 6.0 [get_ports slice_marker]
    set_input_delay {*}$core -min 0.0 [get_ports slice_marker]
    set_output_delay {*}$core -max 4.8 $link_ports
    set_output_delay {*}$core -min 0.0 $link_ports
    set_input_delay {*}$core -max 2.0 $test_inputs
    set_input_delay {*}$core -min 0.0 $test_inputs

    # APB
    set apb [at_mean_arrival apb_clk]
    set_input_delay {*}$apb -max 22.0 $apb_inputs
    set_input_delay {*}$apb -min 0.0 $apb_inputs
    set_output_delay {*}$apb -max 22.0 $apb_outputs
    set_output_delay {*}$apb -min 0.0 $apb_outputs

    # SCAN PORTS
    # No budget applies in this mode, so each scan port is bounded to one period instead.
    set scan_inputs [get_ports scan_in*]
    set scan_outputs [get_ports scan_out*]
    # The scan inputs reach only scan data pins, which scan_en leaves unselected in this mode.
    set_max_delay 12.0 -ignore_clock_latency -from $scan_inputs
    # Scan inputs: unselected in functional operation, so hold is not checked.
    set_false_path -hold -from $scan_inputs
    # The scan outputs are register outputs that nothing reads in this mode.
    set_max_delay 12.0 -ignore_clock_latency -to $scan_outputs
    # Scan outputs: nothing samples them in functional operation, so hold is not checked.
    set_false_path -hold -to $scan_outputs
} else {
    # SHIFT MODE PORTS
    # Every port has 10 ns outside the block at the 40 ns shift clock.
    foreach lane {0 1 2 3} {
        set outside [at_mean_arrival lane${lane}_clk]
        set_input_delay {*}$outside -max 10.0 [dict get $lane_ports $lane]
        set_input_delay {*}$outside -min 0.0 [dict get $lane_ports $lane]
    }
    set core [at_mean_arrival core_clk]
    set_input_delay {*}$core -max 10.0 [concat [get_ports slice_marker] $test_inputs]
    set_input_delay {*}$core -min 0.0 [concat [get_ports slice_marker] $test_inputs]
    set_output_delay {*}$core -max 10.0 $link_ports
    set_output_delay {*}$core -min 0.0 $link_ports
    set apb [at_mean_arrival apb_clk]
    set_input_delay {*}$apb -max 10.0 $apb_inputs
    set_input_delay {*}$apb -min 0.0 $apb_inputs
    set_output_delay {*}$apb -max 10.0 $apb_outputs
    set_output_delay {*}$apb -min 0.0 $apb_outputs
    dict for {chain clock} $chain_clock {
        set outside [at_mean_arrival $clock]
        set_input_delay {*}$outside -max 10.0 [get_ports scan_in\[$chain\]]
        set_input_delay {*}$outside -min 0.0 [get_ports scan_in\[$chain\]]
        set_output_delay {*}$outside -max 10.0 [get_ports scan_out\[$chain\]]
        set_output_delay {*}$outside -min 0.0 [get_ports scan_out\[$chain\]]
    }
}

# ASYNCHRONOUS RESETS
# Both resets assert asynchronously and reach only reset synchronizers, whose release is timed
# in their own domain. The bound keeps the assertion within one core period.
set reset_ports [get_ports {core_rst_n apb_rst_n}]
set_max_delay 12.0 -ignore_clock_latency -from $reset_ports
# See the bound above: the assertion has no clock, so it has no hold check.
set_false_path -hold -from $reset_ports

# LANE CROSSINGS
foreach lane {0 1 2 3} {
    set lane_clock [get_clocks lane${lane}_clk]
    set core_clock [get_clocks core_clk]
    set write_pointer_sync [get_cells u_lane_rx${lane}/u_wr_ptr_sync/stage1*]
    set read_pointer_sync [get_cells u_lane_rx${lane}/u_rd_ptr_sync/stage1*]
    set overflow_sync [get_cells u_lane_rx${lane}/u_overflow_sync/stage1*]
    set lane_reset [get_cells u_lane_rx${lane}/u_lane_reset/stage*]
    set storage [get_cells u_lane_rx${lane}/fifo_mem*]

    # Gray write pointer into the core: 3.0 ns, so that the FIFO loop of two synchronizers
    # each way fits in its 16 entries at every lane phase.
    set_max_delay 3.0 -ignore_clock_latency -from $lane_clock -to $write_pointer_sync
    # Gray write pointer: the phase is unknown, so hold is not checked.
    set_false_path -hold -from $lane_clock -to $write_pointer_sync
    # Gray read pointer into the lane clock, bounded like the write pointer.
    set_max_delay 3.0 -ignore_clock_latency -from $core_clock -to $read_pointer_sync
    # Gray read pointer: the phase is unknown, so hold is not checked.
    set_false_path -hold -from $core_clock -to $read_pointer_sync
    # FIFO words are read by the core only after the synchronized write pointer shows them written.
    set_max_delay 12.0 -ignore_clock_latency -from $storage -to $core_clock
    # FIFO words are stable while read, so hold is not checked.
    set_false_path -hold -from $storage -to $core_clock
    # The sticky overflow flag into its core synchronizer.
    set_max_delay 12.0 -ignore_clock_latency -from $lane_clock -to $overflow_sync
    # Overflow flag: the phase is unknown, so hold is not checked.
    set_false_path -hold -from $lane_clock -to $overflow_sync
    # The core reset, after its own synchronizer, into the lane reset synchronizer.
    set_max_delay 12.0 -ignore_clock_latency -from $core_clock -to $lane_reset
    # Lane reset: asserted asynchronously and released through the synchronizer, so hold is not checked.
    set_false_path -hold -from $core_clock -to $lane_reset
}

# APB CROSSINGS
set apb_clock [get_clocks apb_clk]
set core_clock [get_clocks core_clk]
set into_core [get_cells {u_apb_regs/u_req_sync/stage1* u_apb_regs/u_cnt_req_sync/stage1*}]
set into_apb [get_cells {u_apb_regs/u_ack_sync/stage1* u_apb_regs/u_cnt_ack_sync/stage1* u_apb_regs/u_status_sync/stage1*}]
set core_reset_seen [get_cells u_apb_regs/u_core_reset_seen/stage*]
set snapshot [get_cells u_apb_regs/snapshot_*]
set counter_index [get_cells u_apb_regs/count_request_index*]
set counter_hold [get_cells u_apb_regs/count_hold*]

# Handshake requests into their core synchronizers, within one core period.
set_max_delay 12.0 -ignore_clock_latency -from $apb_clock -to $into_core
# Handshake requests: the clocks are asynchronous, so hold is not checked.
set_false_path -hold -from $apb_clock -to $into_core
# Acknowledges and status bits into their APB synchronizers, within one core period.
set_max_delay 12.0 -ignore_clock_latency -from $core_clock -to $into_apb
# Acknowledges and status bits: the clocks are asynchronous, so hold is not checked.
set_false_path -hold -from $core_clock -to $into_apb
# The core reset into the APB domain's record of it, within one core period.
set_max_delay 12.0 -ignore_clock_latency -from $core_clock -to $core_reset_seen
# Core reset seen by the APB domain: asserted asynchronously and released through the synchronizer, so hold is not checked.
set_false_path -hold -from $core_clock -to $core_reset_seen
# The configuration snapshot is held while the request is up, and the core copies it after the request is synchronized.
set_max_delay 12.0 -ignore_clock_latency -from $snapshot -to $core_clock
# Configuration snapshot: held across the copy, so hold is not checked.
set_false_path -hold -from $snapshot -to $core_clock
# The counter index is held while the request is up, and the core takes it after the request is synchronized.
set_max_delay 12.0 -ignore_clock_latency -from $counter_index -to $core_clock
# Counter index: held across the request, so hold is not checked.
set_false_path -hold -from $counter_index -to $core_clock
# The counter value is held while the acknowledge is up, and APB takes it after the acknowledge is synchronized.
set_max_delay 12.0 -ignore_clock_latency -from $counter_hold -to $apb_clock
# Counter value: held across the read, so hold is not checked.
set_false_path -hold -from $counter_hold -to $apb_clock
