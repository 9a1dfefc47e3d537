# ============================================================================
# cts_post.tcl    Macro clocks, constraints and repair after the tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins onto the register tree
# ----------------------------------------------------------------------------

# The net that a clock net reaches through buffers alone, or nothing behind a
# clock gate
proc clock_net_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return ""
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
                break
            }
        }
    }
    return ""
}

proc driver_centre {net} {
    set box [[[$net getFirstOutput] getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Leaf buffers at their registers
# ----------------------------------------------------------------------------

# The global router gives the clock layers (M6 and M7) only to clock nets
# that drive buffers; a net that drives registers is routed as a signal,
# mostly on M2 and M3, which have over three times the resistance of M6 and
# M7 per micron. The tree builder leaves some leaf buffers far from their
# registers: in run route-3 a combine entry's leaf buffer stood 19 um from its 12 tag
# registers, whose net was routed over 94 um and whose clock pins saw 95 ps
# of slew at TT against 60. A leaf buffer (one that drives no tree buffer)
# more than 15 um from the median of its loads moves to that median, with
# the tree builder's dummy loads beside it; the distance is then crossed by
# the single wire from its parent, on the clock layers. Moving every leaf
# buffer more than 3 um away (run grt-3) met the slew but moved the mean
# arrival 10 ps earlier and spread the port registers from 95 to 130 ps at
# the global route; moving the branch buffers as well (run grt-4) spread
# them further (up to 164 ps after the mean, on a global route of the tree
# alone). Delay chains before clock gates, root buffers at the clock
# port and the macro clock buffers (placed below) are left alone.
set tree_move_min 15.0

proc tree_buffer {inst} {
    expr {[regexp {^BUF} [[$inst getMaster] getName]]
          && ![string match delaybuf* [$inst getName]]
          && ![string match clkload* [$inst getName]]}
}

# Loads of a tree buffer's output net: {other-loads dummies}
proc tree_loads {inst} {
    set net ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "" || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        return {}
    }
    set loads {}
    set dummies {}
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst || [$iterm isOutputSignal]} {
            continue
        }
        if {[string match clkload* [$load getName]]} {
            lappend dummies $load
        } else {
            lappend loads $iterm
        }
    }
    return [list $loads $dummies]
}

# A buffer's height: 0 when it drives no tree buffer, else one more than
# the highest tree buffer it drives
proc tree_height {inst} {
    set name [$inst getName]
    if {[info exists ::tree_heights($name)]} {
        return $::tree_heights($name)
    }
    set ::tree_heights($name) 0
    set height 0
    foreach iterm [lindex [tree_loads $inst] 0] {
        set load [$iterm getInst]
        if {[tree_buffer $load]} {
            set height [expr {max($height, [tree_height $load] + 1)}]
        }
    }
    set ::tree_heights($name) $height
    return $height
}

set tree_buffers {}
foreach inst [$block getInsts] {
    if {![tree_buffer $inst]} {
        continue
    }
    set at_port 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                && [llength [[$iterm getNet] getBTerms]] > 0} {
            set at_port 1
        }
    }
    if {$at_port || [llength [tree_loads $inst]] == 0} {
        continue
    }
    lappend tree_buffers [list [tree_height $inst] $inst]
}

set tree_moved {0 0}
set tree_distance {0.0 0.0}
foreach entry [lsort -integer -index 0 $tree_buffers] {
    lassign $entry height inst
    if {$height > 0} {
        continue
    }
    lassign [tree_loads $inst] loads dummies
    if {[llength $loads] < 2} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm $loads {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set upper [expr {[llength $xs] / 2}]
    set lower [expr {([llength $xs] - 1) / 2}]
    set box [$inst getBBox]
    set dx [expr {([lindex $xs $lower] + [lindex $xs $upper]) / 2 - ([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {([lindex $ys $lower] + [lindex $ys $upper]) / 2 - ([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {(abs($dx) + abs($dy)) / double([$block getDbUnitsPerMicron])}]
    if {$distance < $tree_move_min} {
        continue
    }
    foreach moved [concat [list $inst] $dummies] {
        lassign [$moved getLocation] x y
        $moved setLocation [expr {$x + $dx}] [expr {$y + $dy}]
        $moved setPlacementStatus PLACED
    }
    set kind [expr {$height == 0 ? 0 : 1}]
    lset tree_moved $kind [expr {[lindex $tree_moved $kind] + 1}]
    lset tree_distance $kind [expr {[lindex $tree_distance $kind] + $distance}]
}
puts [format "cts_post: %d leaf buffers moved to their loads' median, %.0f um in all;\
    %d branch buffers, %.0f um" [lindex $tree_moved 0] [lindex $tree_distance 0] \
    [lindex $tree_moved 1] [lindex $tree_distance 1]]

# Arrival times need propagated clocks, so the constraints are read here
# once before the macro pins move, and again after it below.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
sta::worst_slack_cmd max

# ps, the slowest corner's rising edge
proc driver_arrival {net} {
    set driver [$net getFirstOutput]
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival < -1e6} {
        utl::error FLW 952 "cts_post: no clock arrival at [get_full_name $pin]"
    }
    return $arrival
}

# ps, the registers' mean clock arrival at the slowest corner, macros aside
proc register_mean {} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -edge_triggered -clock [get_clocks clk]] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            continue
        }
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Clock nets that a macro buffer may tap: buffer outputs that reach the given
# root net through buffers alone
proc tree_taps {root} {
    set taps {}
    foreach net [[ord::get_db_block] getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [$net getSigType] ne "CLOCK"
                || [string match macro_clock_* [$net getName]]
                || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]
                || [clock_net_root $net] ne $root} {
            continue
        }
        lappend taps [list $net [driver_arrival $net] {*}[driver_centre $net]]
    }
    return $taps
}

# The tap whose arrival, plus the wire to the point, comes nearest to the
# target; a net further away pays for its wire
proc nearest_tap {taps target x y} {
    set best ""
    foreach tap $taps {
        lassign $tap net arrival tap_x tap_y
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($::dbu)}]
        set estimate [expr {$arrival + $distance * $::wire_delay_per_um}]
        set cost [expr {abs($estimate - $target) + $distance * $::wire_delay_per_um}]
        if {$best eq "" || $cost < [lindex $best 1]} {
            set best [list $net $cost $estimate $distance]
        }
    }
    return $best
}

set ::wire_delay_per_um 0.5
set ::dbu               [$block getDbUnitsPerMicron]
set dbu                 $::dbu

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The macro clock leads the registers' mean arrival by a set amount, derived
# in the specification from the macros' 50 ps input hold and their read
# data's hold at the registers. Each macro's two clock pins load a net with
# 50 fF, which would slow the tree net they hang on and every register
# below it, so each macro gets a buffer of its own beside its pins. The
# buffer's input taps the tree net of the register tree whose arrival, plus
# the buffer and the wire to it, comes nearest to the target, and a net
# further away pays for the wire.
set macro_clock_lead  120
set buffer_delay      30
set buffer_master     [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

set register_mean  [register_mean]
set target_arrival [expr {$register_mean - $macro_clock_lead - $buffer_delay}]

set macros {}
foreach entry $::macro_clock_pins {
    lassign $entry inst pin net_name
    dict lappend macros $inst [list $pin $net_name]
}

set count 0
dict for {inst pins} $macros {
    lassign [lindex $pins 0] first_pin net_name
    set taps [tree_taps [clock_net_root [$block findNet $net_name]]]

    # Clock pins' centre
    set pin_x 0
    set pin_y 0
    foreach entry $pins {
        set box [[$inst findITerm [lindex $entry 0]] getBBox]
        set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2 / [llength $pins]}]
        set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2 / [llength $pins]}]
    }

    lassign [nearest_tap $taps $target_arrival $pin_x $pin_y] best cost best_estimate best_distance
    if {$best eq ""} {
        utl::error FLW 951 "cts_post: no register tree net of $net_name for [$inst getName]"
    }

    # Buffer west of the pins, outside the macro's halo
    set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$count]
    set net    [odb::dbNet_create $block macro_clock_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    foreach entry $pins {
        [$inst findITerm [lindex $entry 0]] connect $net
    }
    $buffer setLocation [expr {[[$inst getBBox] xMin] - round(3.0 * $dbu)}] [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
    incr count

    puts [format "cts_post: %s on %s through %s, %.1f um away, estimated lead %.1f ps" \
        [$inst getName] [$best getName] [$buffer getName] $best_distance \
        [expr {$register_mean - $best_estimate - $buffer_delay}]]
}
global_connect
detailed_placement

# Scan chains by clock leaf, so that few scan inputs need hold buffers
source [file join [file dirname [info script]] scan_reorder.tcl]

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, which exists only
# now, so the whole SDC is read again.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
