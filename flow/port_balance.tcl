# ============================================================================
# port_balance.tcl    Port-register clock leaves balanced at global route
# ============================================================================

# Sourced by grt_pre.tcl before the timing repair, with the global route
# parasitics estimated. The port budgets count from the registers' mean
# clock arrival, and the specification holds every port register within
# 45.5 ps of it at SS. The tree builder balances all registers alike, and
# the global route leaves some port leaves 50 ps late or early (run grt-5).
# A late leaf buffer is moved onto another branch net of its own clock
# domain with an earlier arrival; an early leaf gets a delay buffer in
# front, so that its branch keeps its load. The arrivals are read again
# after each round, and a change that did not help is undone (run grt-6).

set port_bound      40.0
set port_aim        35.0
set tap_ps_per_um   0.1
set delay_estimate  12.0
set balance_rounds  4
set delay_master    [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set balance_scene   [sta::find_scene slow]

namespace eval port_balance {}

# Registers whose D comes from an input, or whose Q reaches an output,
# through buffers only, and those within four cells of a port
proc port_balance::registers {} {
    set block [ord::get_db_block]
    set registers {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
            continue
        }
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set todo [list $net]
        set seen {}
        while {[llength $todo]} {
            set net [lindex $todo 0]
            set todo [lrange $todo 1 end]
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(SDF|DFF)} $master]} {
                    if {($input && [[$iterm getMTerm] getName] eq "D")
                            || (!$input && [$iterm isOutputSignal])} {
                        dict set registers [$inst getName] 1
                    }
                } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                    foreach other [$inst getITerms] {
                        if {[$other getNet] eq "NULL"} {
                            continue
                        }
                        if {($input && [$other isOutputSignal])
                                || (!$input && [$iterm isOutputSignal] && [$other isInputSignal])} {
                            lappend todo [$other getNet]
                        }
                    }
                }
            }
        }
    }

    set all {}
    foreach cell [all_registers -cells -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {![[$inst getMaster] isBlock]} {
            dict set all [$inst getName] 1
        }
    }
    source [file join $::port_balance_dir port_registers.tcl]
    foreach name [dict keys [port_registers $all 4]] {
        dict set registers $name 1
    }
    return $registers
}

proc port_balance::pin_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}

# The net at the top of a run of buffers: the clock port's net or a gate's
proc port_balance::domain_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set next "NULL"
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set next [$iterm getNet]
            }
        }
        if {$next eq "NULL"} {
            return $net
        }
        set net $next
    }
    return $net
}

# Mean arrival of the core clock's registers, macros aside
proc port_balance::mean {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            continue
        }
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# Latest and earliest port register of a leaf net, from the mean
proc port_balance::span {registers mean net} {
    set latest -1e9
    set earliest 1e9
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $registers [$inst getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            set arrival [expr {[port_balance::pin_arrival $iterm] - $mean}]
            set latest [expr {max($latest, $arrival)}]
            set earliest [expr {min($earliest, $arrival)}]
        }
    }
    return [list $latest $earliest]
}

proc port_balance::report {label registers mean} {
    set low 1e9
    set high -1e9
    set over 0
    foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {![dict exists $registers [$inst getName]]} {
            continue
        }
        set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
        if {$offset < $low} {
            set low $offset
            set low_pin [get_full_name $pin]
        }
        if {$offset > $high} {
            set high $offset
            set high_pin [get_full_name $pin]
        }
        if {abs($offset) > 45.5} {
            incr over
        }
    }
    puts [format "port_balance: %s, port registers %+.1f to %+.1f ps from the mean, %d over 45.5 ps (%s, %s)" \
        $label $low $high $over $low_pin $high_pin]
}

# The clock input of a leaf buffer or clock gate
proc port_balance::leaf_input {buffer} {
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

set ::port_balance_dir [file dirname [file normalize [info script]]]
set previous_scene [sta::cmd_scene]
sta::set_cmd_scene $balance_scene
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set registers [port_balance::registers]
set mean [port_balance::mean]
port_balance::report "before" $registers $mean

set tried {}
set delay_count 0
for {set round 1} {$round <= $balance_rounds} {incr round} {

    # Leaves beyond the bound, a gate that drives registers itself among them
    set leaves {}
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
                || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]]
                || [[port_balance::domain_root $net] getName] eq "ring_clk"} {
            continue
        }
        lassign [port_balance::span $registers $mean $net] latest earliest
        if {$latest > $port_bound} {
            lappend leaves [list late $latest $earliest [$driver getInst] $net]
        } elseif {$earliest < -$port_bound} {
            lappend leaves [list early $latest $earliest [$driver getInst] $net]
        }
    }

    # Branch nets that may take a leaf
    set taps {}
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
                || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]
                || [string match macro_clock* [$net getName]]} {
            continue
        }
        set branch 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
                set branch 1
            }
        }
        if {$branch} {
            set box [[$driver getInst] getBBox]
            lappend taps [list $net [port_balance::pin_arrival $driver] \
                [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                [[port_balance::domain_root $net] getName]]
        }
    }

    global_route -start_incremental
    set changes {}
    set used {}
    foreach leaf $leaves {
        lassign $leaf kind latest earliest buffer net
        set input [port_balance::leaf_input $buffer]
        set old [$input getNet]

        if {$kind eq "early"} {
            if {$latest + $delay_estimate > $port_aim} {
                continue
            }
            set delay [odb::dbInst_create $block $delay_master port_delay_$delay_count]
            set delay_net [odb::dbNet_create $block port_delay_net_$delay_count]
            incr delay_count
            $delay_net setSigType CLOCK
            [$delay findITerm A] connect $old
            [$delay findITerm Y] connect $delay_net
            $input disconnect
            $input connect $delay_net
            $delay setLocation {*}[$buffer getLocation]
            $delay setPlacementStatus PLACED
            lappend changes [list $kind $latest $earliest $buffer $net $old $delay]
            continue
        }

        set root [[port_balance::domain_root $old] getName]
        set input_arrival [port_balance::pin_arrival $input]
        set box [$buffer getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        foreach tap $taps {
            lassign $tap tap_net tap_arrival tap_x tap_y tap_root
            set name [$tap_net getName]
            if {$tap_root ne $root || $tap_net eq $old
                    || [dict exists $used $name] || [dict exists $tried [$net getName],$name]} {
                continue
            }
            set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
            set shift [expr {$tap_arrival + $distance * $tap_ps_per_um - $input_arrival}]
            if {$latest + $shift > $latest - 5 || $earliest + $shift < -$port_aim} {
                continue
            }
            set cost [expr {abs($latest + $shift - $port_aim / 2) + 0.2 * $distance}]
            if {$best eq "" || $cost < [lindex $best 1]} {
                set best [list $tap_net $cost]
            }
        }
        if {$best eq ""} {
            continue
        }
        set tap_net [lindex $best 0]
        $input disconnect
        $input connect $tap_net
        dict set used [$tap_net getName] 1
        dict set tried [$net getName],[$tap_net getName] 1
        lappend changes [list $kind $latest $earliest $buffer $net $old $tap_net]
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    if {![llength $changes]} {
        break
    }
    set mean [port_balance::mean]

    # A change is kept when its leaf gained 3 ps and stays inside the bound
    global_route -start_incremental
    set undone 0
    foreach change $changes {
        lassign $change kind latest earliest buffer net old added
        lassign [port_balance::span $registers $mean $net] now_latest now_earliest
        if {$kind eq "late"} {
            set good [expr {$now_latest < $latest - 3 && $now_earliest > -$port_bound}]
        } else {
            set good [expr {$now_earliest > $earliest + 3 && $now_latest < $port_bound}]
        }
        if {$good} {
            continue
        }
        set input [port_balance::leaf_input $buffer]
        $input disconnect
        $input connect $old
        if {$kind eq "early"} {
            set delay_net [[$added findITerm Y] getNet]
            foreach iterm [$added getITerms] {
                $iterm disconnect
            }
            odb::dbInst_destroy $added
            odb::dbNet_destroy $delay_net
        }
        incr undone
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    set mean [port_balance::mean]
    port_balance::report "round $round, [llength $changes] changes, $undone undone" $registers $mean
}

# The edits above were made on the database, so the estimator holds their
# nets as changed, and the resizer's repair refuses to start on that state
# (EST-0104, run grt-7). Only an estimate from placement clears it; the
# global route's estimate is then made again for the repair.
estimate_parasitics -placement
estimate_parasitics -global_routing
port_balance::report "after" $registers [port_balance::mean]
sta::set_cmd_scene $previous_scene
