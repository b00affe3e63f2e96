# Detour chains: strings of single-load signal buffers whose path runs far beyond the distance from
# their driver to their loads. On run-22 the global-route stage's repair_design put 21 wire buffers on
# u_bank3's dout1[4] net (bank_rd_data[100]) along a global route that ran about 480 um east of the
# pin and back, twice, while the pin, its mux and the read register lie within 25 um of each other;
# that chain was the design's worst setup path (5.1 ns of buffers, -0.717 ns at ss in sign-off).
#
# detour_chains returns one entry for each chain whose loads all lie within DIRECT um of its driver
# (by the pins' Manhattan distance) and whose path, driver to each buffer in turn and on to its
# farthest load, is longer than RATIO times that distance and at least EXCESS um longer. Such a chain
# buffers nothing that the direct wire needs, so that removing it only shortens the net. Each entry
# is {driver_pin load_count direct_um path_um buffer_names driver_inst first_load_pin}.
#
# Only buf_* and clkbuf_* cells count as chain buffers; delay cells (hold repair), cells on clock
# nets, planned tree buffers (names with _tree_), and chains driven by a port or ending on one are
# left alone.

proc detour_pin_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc detour_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The input and output iterms of a chain buffer, or {} if the instance is not one.
proc detour_buffer_pins {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(buf|clkbuf)_[0-9]+$} $master]} { return {} }
    if {[string match *_tree_* [$inst getName]]} { return {} }
    if {[$inst isDoNotTouch]} { return {} }
    set in ""
    set out ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$iterm isOutputSignal]} { set out $iterm } elseif {[$iterm isInputSignal]} { set in $iterm }
    }
    if {$in eq "" || $out eq ""} { return {} }
    foreach iterm [list $in $out] {
        if {[[$iterm getNet] getSigType] ne "SIGNAL"} { return {} }
    }
    return [list $in $out]
}

# The loads (input iterms) of a net, or {} if a port is on it.
proc detour_loads {net} {
    if {[llength [$net getBTerms]] > 0} { return {} }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc detour_driver {net} {
    if {[llength [$net getBTerms]] > 0} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc detour_chains {block direct_limit ratio excess} {
    set dbu [$block getDbUnitsPerMicron]
    set chains {}
    foreach inst [$block getInsts] {
        set pins [detour_buffer_pins $inst]
        if {$pins eq ""} continue
        lassign $pins in out
        # A chain starts at a buffer whose driver is not a single-load chain buffer.
        set net [$in getNet]
        set driver [detour_driver $net]
        if {$driver eq ""} continue
        set driver_pins [detour_buffer_pins [$driver getInst]]
        if {$driver_pins ne "" && [llength [detour_loads $net]] == 1} continue
        # Follow the chain while each buffer's output has one load that is a chain buffer.
        set names {}
        set path 0
        set here [detour_pin_xy $driver]
        set current $inst
        while {1} {
            lassign [detour_buffer_pins $current] cin cout
            set xy [detour_pin_xy $cin]
            set path [expr {$path + [detour_distance $here $xy]}]
            set here [detour_pin_xy $cout]
            lappend names [$current getName]
            set loads [detour_loads [$cout getNet]]
            if {[llength $loads] != 1} break
            set next [[lindex $loads 0] getInst]
            if {[detour_buffer_pins $next] eq ""} break
            set current $next
        }
        if {$loads eq ""} continue
        set origin [detour_pin_xy $driver]
        set direct 0
        set last 0
        foreach load $loads {
            set xy [detour_pin_xy $load]
            set direct [expr {max($direct, [detour_distance $origin $xy])}]
            set last [expr {max($last, [detour_distance $here $xy])}]
        }
        set path [expr {double($path + $last) / $dbu}]
        set direct [expr {double($direct) / $dbu}]
        if {$direct <= $direct_limit && $path > $ratio * $direct && $path - $direct >= $excess} {
            set load [lindex $loads 0]
            lappend chains [list "[[$driver getInst] getName]/[[$driver getMTerm] getName]" \
                [llength $loads] $direct $path $names [$driver getInst] "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        }
    }
    return $chains
}

# Removes the detour chains (ECO_DETOUR_* limits) with remove_buffers, which merges each chain's nets
# into its driver's net, and returns the names of those nets. It runs ahead of the incremental global
# route, since a buffer removal inside it stopped a test session (GRT-0703); the caller marks the
# merged nets changed inside that route (detour_touch) and takes their wires off with the edits.
proc remove_detour_chains {block direct_limit ratio excess report} {
    set chains [detour_chains $block $direct_limit $ratio $excess]
    # A chain whose driver is the last buffer of another chain is left (run-22: 2 of 35), since that
    # driver goes with the other chain.
    set buffers [dict create]
    foreach chain $chains {
        foreach name [lindex $chain 4] { dict set buffers $name 1 }
    }
    set handle [open $report w]
    puts $handle "# detour chains: loads within $direct_limit um of the driver, path over $ratio times that and $excess um longer"
    puts $handle "# driver loads direct_um path_um buffers"
    set names {}
    set loads {}
    set left 0
    foreach chain [lsort -real -decreasing -index 3 $chains] {
        lassign $chain driver count direct path chain_buffers driver_inst load
        if {[dict exists $buffers [$driver_inst getName]]} {
            puts $handle [format "left, driven by another chain: %s %d %.1f %.1f %d" $driver $count $direct $path [llength $chain_buffers]]
            incr left
            continue
        }
        puts $handle [format "%s %d %.1f %.1f %d %s" $driver $count $direct $path [llength $chain_buffers] $chain_buffers]
        lappend names {*}$chain_buffers
        lappend loads $load
    }
    close $handle
    puts "eco: [llength $loads] detour chains with [llength $names] buffers to remove, $left left, listed in $report"
    if {[llength $names] == 0} { return {} }
    # remove_buffers with an empty or unmatched argument strips every buffer, the clock tree too (a
    # test session that passed the cells as one list removed 23,806), so each name is matched first,
    # the names go as separate arguments, and the instance count is checked after it.
    foreach name $names {
        if {[llength [get_cells $name]] != 1} { error "eco: detour buffer $name matches [llength [get_cells $name]] cells" }
    }
    set before [llength [$block getInsts]]
    remove_buffers {*}$names
    set removed [expr {$before - [llength [$block getInsts]]}]
    if {$removed > [llength $names]} {
        error "eco: remove_buffers removed $removed instances for [llength $names] detour buffers"
    } elseif {$removed < [llength $names]} {
        puts "eco: remove_buffers kept [expr {[llength $names] - $removed}] of the [llength $names] detour buffers"
    }
    set nets {}
    foreach load $loads {
        set iterm [$block findITerm $load]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco: the load $load of a removed detour chain has no net"
        }
        lappend nets [[$iterm getNet] getName]
    }
    set nets [lsort -unique $nets]
    puts "eco: $removed detour buffers removed, [llength $nets] merged nets"
    return $nets
}

# Inside the incremental global route: each merged net's load pins are disconnected and connected
# again, so that the router takes the net as changed and routes it anew.
proc detour_touch {block nets} {
    foreach name $nets {
        set net [$block findNet $name]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm disconnect
                $iterm connect $net
            }
        }
    }
}

# CLOCK PIN SLEW
# Sign-off bounds the slew at every register's clock pin at tt (150 ps; clock gates are left out);
# this session has ss and ff only. On run-22's sign-off the slew of a clock pin at ss was 1.57 to 1.60 times that at tt
# (u_apb_regs quota[111]_reg: 242.7 and 152.2 ps; u_status_sync stage1[1]_reg: 520.9 and 332.3 ps),
# so a register clock pin over ECO_CLOCK_SLEW_SS at ss is taken as over the limit at tt. Its net's
# driver is sized up to clkbuf_16; where it is one already, the loads over ECO_CLOCK_SPLIT um from
# the driver get a clkbuf_16 of their own beside it, so that the near loads sit on a short net (on
# run-22 u_status_sync's stage1[1]_reg sat 175 um from its clkbuf_16, on a net that ran on 900 um to
# three leaf buffers).
proc clock_pin_slew_ss {pin} {
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

proc repair_clock_pins {block threshold split prefix} {
    set dbu [$block getDbUnitsPerMicron]
    set nets [dict create]
    foreach pin [get_pins -quiet -hierarchical */CLK] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        # Clock gates are not registers: sign-off did not count their clock pins (run-22: the core
        # tree's gates read up to 0.34 ns at ss, and no core pin failed at tt).
        if {[string match *clkp* [[[$iterm getInst] getMaster] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set slew [clock_pin_slew_ss $pin]
        if {$slew > $threshold} {
            dict lappend nets [$net getName] [list [get_full_name $pin] $slew]
        }
    }
    set sized 0
    set split_count 0
    dict for {name pins} $nets {
        set net [$block findNet $name]
        set driver [detour_driver $net]
        puts "eco clock pins: $name, [llength $pins] register clock pins over $threshold ns at ss, worst [lindex [lsort -real -decreasing -index 1 $pins] 0]"
        if {$driver eq ""} {
            puts "eco clock pins: $name has no cell driver, left"
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sky130_fd_sc_hd__clkbuf_([0-9]+)$} $master -> size] && $size < 16} {
            replace_cell [get_cells [$inst getName]] sky130_fd_sc_hd__clkbuf_16
            puts "eco clock pins: [$inst getName] $master sized up to clkbuf_16"
            incr sized
            continue
        }
        set origin [detour_pin_xy $driver]
        set far {}
        foreach load [detour_loads $net] {
            if {[detour_distance $origin [detour_pin_xy $load]] > $split * $dbu} {
                lappend far [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
            }
        }
        if {[llength $far] == 0} {
            puts "eco clock pins: [$inst getName] ($master) has no load beyond $split um, left"
            continue
        }
        insert_buffer -load_pins $far -buffer_cell sky130_fd_sc_hd__clkbuf_16 -buffer_name ${prefix}_$split_count \
            -location [list [expr {double([lindex $origin 0]) / $dbu}] [expr {double([lindex $origin 1]) / $dbu}]]
        puts "eco clock pins: [llength $far] loads of $name beyond $split um moved to ${prefix}_$split_count"
        incr split_count
    }
    puts "eco clock pins: [dict size $nets] clock nets with register pins over $threshold ns at ss, $sized drivers sized up, $split_count nets split"
    return [expr {$sized + $split_count}]
}

# RESET RECOVERY
# On run-22 the two failing recovery paths (-0.547 ns at ss in sign-off) ran through a buf_8 and a
# clkbuf_8 of the core reset tree at 375 and 261 fF (0.72 and 1.21 ns), which the setup repair left;
# every buffer on them under buf_16 drove 169 fF or more. Every buffer under buf_16 on a recovery
# path at ss with less than margin ns of slack is therefore sized up to buf_16: on run-24 the ECO's
# own timing read recovery as met, and sign-off read -0.207 ns.
proc repair_recovery {max_paths margin} {
    set ends [find_timing_paths -path_delay max -corner ss -group_path_count $max_paths -endpoint_path_count 1 \
        -slack_max $margin -path_group asynchronous]
    set insts [dict create]
    foreach end $ends {
        foreach pin [[$end path] pins] {
            if {[get_property $pin direction] ne "output"} continue
            if {[catch {get_cells -of_objects $pin} cell] || [llength $cell] != 1} continue
            # The launch clock's path is part of the path; its buffers are the clock tree's.
            set db_net [[sta::sta_to_db_pin $pin] getNet]
            if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} continue
            set master [get_property $cell ref_name]
            if {![regexp {^sky130_fd_sc_hd__(clk)?buf_([0-9]+)$} $master -> clk size] || $size >= 16} continue
            dict set insts [get_full_name $cell] $master
        }
    }
    dict for {name pair} $insts {
        replace_cell [get_cells $name] sky130_fd_sc_hd__buf_16
        puts "eco recovery: $name $pair sized up to buf_16"
    }
    puts "eco recovery: [llength $ends] recovery paths at ss under $margin ns of slack, [dict size $insts] buffers sized up"
    return [dict size $insts]
}
