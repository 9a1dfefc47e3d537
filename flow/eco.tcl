# ============================================================================
# eco.tcl    Setup and hold repair on the routed database, changed nets routed again
# ============================================================================

# Run through the flow's run target, so that the platform, both corners and
# the stage variables are set. The database is the routed and filled one
# (6_1_fill.odb), which this script replaces, so that the flow's final
# report and GDS steps then write the hand-off views from it.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 2}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)]  ? $::env(ECO_HOLD_MARGIN)  : 2}]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc signal_net {net} {
    expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
          && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}
}

proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {![signal_net $net]} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc cell_state {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
    }
    return $cells
}

proc wired_nets {block} {
    set wired {}
    foreach net [$block getNets] {
        if {[signal_net $net] && [$net getWire] ne "NULL"} {
            lappend wired [$net getName]
        }
    }
    return $wired
}

# Flavours of a cell share its size and pin shapes, so a swap between
# them keeps every wire
proc same_footprint {old new} {
    if {$old eq $new} {
        return 1
    }
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
        return 0
    }
    foreach mterm [$old getMTerms] {
        set other [$new findMTerm [$mterm getName]]
        if {$other eq "NULL"} {
            return 0
        }
        set box [$mterm getBBox]
        set other_box [$other getBBox]
        if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            ne [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]} {
            return 0
        }
    }
    return 1
}

set eco_dir [file dirname [file normalize [info script]]]

# Parasitics from the routed wires of database $db, extracted in a session
# of its own (flow/eco_extract.tcl), read into each corner on its own. Read
# once for both, the fast corner's hold was 6 ps off the sign-off's.
proc extract {db spef} {
    set ::env(ECO_EXTRACT_DB) $db
    set ::env(ECO_EXTRACT_SPEF) $spef
    file delete -force $spef
    set log [file rootname $spef].log
    if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash \
                    $::eco_dir/eco_extract.tcl > $log 2>@1} message]
        || ![file exists $spef]} {
        utl::error FLW 961 "eco: extraction of $db failed, see $log: $message"
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    sta::redirect_string_begin
    report_parasitic_annotation
    set text [sta::redirect_string_end]
    regexp {Found (\d+) unannotated} $text -> none
    regexp {Found (\d+) partially} $text -> partial
    return [list $none $partial]
}

proc timing {label} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    set row [list \
        [expr {[sta::worst_slack_scene $slow max] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}] \
        [expr {[sta::worst_slack_scene $fast min] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $fast min] * 1e12}] \
        [sta::max_slew_violation_count] \
        [sta::endpoint_violation_count max] \
        [sta::endpoint_violation_count min]]
    puts [format "eco: %-6s setup SS %8.2f ps, TNS %10.2f ps | hold FF %8.2f ps, TNS %9.2f ps | slew violators %d | setup/hold endpoints %d/%d" \
        $label {*}$row]
    return $row
}

# ----------------------------------------------------------------------------
# Parasitics as extracted at the final step
# ----------------------------------------------------------------------------

lassign [extract $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/eco_before.spef] \
    unannotated_before partial_before

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints choose when read; read them again on the extracted
# parasitics, so that the repair times the ports as the sign-off does
source $::env(CONSTRAINTS_SDC)
set before [timing before]
report_check_types -max_slew -violators -scenes slow

set pins_before  [net_pins $block]
set cells_before [cell_state $block]
set wired_before [wired_nets $block]
puts "eco: [llength $wired_before] signal nets with wires"

# Fillers take every free site; new and resized cells need room
remove_fillers

# The incremental global route starts before the repair, so that it counts
# every net that the repair creates or changes as dirty; at its end it
# destroys their wires and gives guides to those whose pins moved, and the
# others keep the guides of the routed database. Without it, the global
# router's watch on the database stopped the first flavour swap (signal
# 11 in addDirtyNet); started after the repair, it gave no guides to the
# 42 new nets of the hold repair (run eco-6). The million violations of
# runs eco-5 and eco-6 came from the extraction in the same session, not
# from wires kept off their nets; the wires are taken off their nets only
# while a stock repair or the incremental route's end runs (see
# hold_wires_aside).
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# The repair estimates the nets it changes from placement; the extracted
# parasitics are read again over those estimates for every other net.
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_before.spef
}
timing reread

# ----------------------------------------------------------------------------
# Flavour swaps
# ----------------------------------------------------------------------------

# A cell of another threshold voltage keeps its footprint and pin shapes,
# and so every wire. The swaps are made here one cell at a time with
# replace_cell. The global router, opened for incremental routing above,
# marks the nets of a swapped cell as changed, and destroys their wires at
# the next end of a repair command or of the incremental route: the stock
# repair_timing -sequence vt_swap did so on its way out, so that 2 swaps
# left 3 nets without wires (run eco-9); without the incremental route open,
# the first swap stopped on signal 11 in the global router's watch on the
# database (run eco-9). A swap stands only if its endpoint gains and setup,
# hold elsewhere and slew stay within their margins.
set flavour_order {SL L R}

# Flavours of a cell's footprint, fastest first, that the flow may use
proc flavours {master} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem vt]} {
        return {}
    }
    set found {}
    foreach other $::flavour_order {
        set candidate [[ord::get_db] findMaster $stem$other]
        if {$candidate eq "NULL" || ![same_footprint $master $candidate]} {
            continue
        }
        set allowed 1
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $stem$other]} {
                set allowed 0
            }
        }
        if {$allowed || $other eq $vt} {
            lappend found [list $other $candidate]
        }
    }
    return $found
}

# Slower flavours, nearest first
proc slower_flavours {master} {
    set slower {}
    set seen 0
    foreach entry [flavours $master] {
        lassign $entry vt candidate
        if {$candidate eq $master} {
            set seen 1
        } elseif {$seen} {
            lappend slower $candidate
        }
    }
    return $slower
}

# Faster flavours, nearest first
proc faster_flavours {master} {
    set faster {}
    foreach entry [flavours $master] {
        lassign $entry vt candidate
        if {$candidate eq $master} {
            break
        }
        set faster [linsert $faster 0 $candidate]
    }
    return $faster
}

proc hold_slack {pin} {
    set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
    expr {$path eq "" ? 1.0 : [$path slack]}
}

proc setup_slack {pin} {
    set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
    expr {$path eq "" ? 1.0 : [$path slack]}
}

# The endpoints of a list of paths. A swap makes the timing graph's edges
# of its cell anew, so that a path found before it must not be read after
# it: the endpoints are taken first, and each one's path is found again
# when its turn comes (a path held over a swap stopped the session on an
# assertion in the timing graph, run eco-9).
proc path_endpoints {path_ends} {
    set pins {}
    foreach path_end $path_ends {
        lappend pins [$path_end pin]
    }
    return $pins
}

# Standard cells on the path that drive a net, nearest the endpoint first
proc path_drivers {path_end} {
    set drivers {}
    foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getIoType] ne "OUTPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[lsearch -exact $drivers $inst] < 0 && ![[$inst getMaster] isBlock]} {
            lappend drivers $inst
        }
    }
    return [lreverse $drivers]
}

# Estimates for every net, and the extraction read again over them, after
# swaps have marked their nets' estimates invalid
proc reread_parasitics {} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/eco_before.spef
    }
}

# The stock repair commands and the end of the incremental global route
# destroy the wires of every net that the global router marked as changed:
# the nets of every swapped cell, and of every cell that a repair tried and
# undid (the stock hold repair left 76 nets without wires for 6 that it
# changed, run eco-10, and the swaps' gain was lost in the new routes). While
# they run, no net has its wire: each wire is detached and attached again
# after. A net that changed loses its wire later, where the nets to route
# again are chosen; the wire of a net that no longer exists is destroyed.
proc hold_wires_aside {block} {
    set held [dict create]
    foreach net [$block getNets] {
        if {![signal_net $net]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $wire detach
            dict set held [$net getName] $wire
        }
    }
    return $held
}

proc attach_held_wires {block held} {
    set gone 0
    dict for {name wire} $held {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            odb::dbWire_destroy $wire
            incr gone
            continue
        }
        if {[$net getWire] ne "NULL"} {
            utl::error FLW 970 "eco: net $name got a wire while its own was held aside"
        }
        $wire attach $net
    }
    puts "eco: wires of [expr {[dict size $held] - $gone}] nets attached again, $gone of removed nets destroyed"
}

# SLVT cells and all counted cells, as flow/check_vt_share.tcl counts them
proc slvt_count {block} {
    set slvt 0
    set total 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"
            || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
            continue
        }
        incr total
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $slvt $total]
}

set slow_scene [sta::find_scene slow]
set fast_scene [sta::find_scene fast]
set margin_setup_sta [expr {$setup_margin * 1e-12}]
set margin_sta [expr {$hold_margin * 1e-12}]

# The specification allows SLVT on at most 35% of the cells; the swaps stop
# one point below it
lassign [slvt_count $block] slvt_cells counted_cells
set slvt_ceiling [expr {int(0.34 * $counted_cells)}]

# ----------------------------------------------------------------------------
# Port register clock leaves
# ----------------------------------------------------------------------------

# flow/port_balance.tcl holds the port registers within 40 ps of the mean
# clock arrival at the global route, but the detailed route can make a leaf
# later: in run route-15 one leaf with 11 DRAM output registers came 52.7
# ps after the mean at SS, above the sign-off's 45.5 ps. A late leaf
# buffer takes a faster flavour, which keeps its wires, when that brings
# its port registers within the bound and costs no setup, hold or slew.
source [file join $eco_dir port_registers.tcl]
set port_bound 40.0

proc port_leaf_span {net registers mean} {
    set latest -1e9
    set earliest 1e9
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $registers [$inst getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            set pin [get_pins [$inst getName]/CLK]
            set arrival [expr {[get_property $pin arrival_max_rise] - $mean}]
            set latest [expr {max($latest, $arrival)}]
            set earliest [expr {min($earliest, $arrival)}]
        }
    }
    return [list $latest $earliest]
}

proc port_clock_mean {} {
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

set previous_scene [sta::cmd_scene]
sta::set_cmd_scene $slow_scene
set all_registers {}
foreach cell [all_registers -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock]} {
        dict set all_registers [$inst getName] 1
    }
}
set port_clocked [port_registers $all_registers 4]
set port_mean [port_clock_mean]
# Latest and earliest port register of the whole clock
proc port_span {registers mean} {
    set latest -1e9
    set earliest 1e9
    foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {![dict exists $registers [$inst getName]]} {
            continue
        }
        set arrival [expr {[get_property $pin arrival_max_rise] - $mean}]
        set latest [expr {max($latest, $arrival)}]
        set earliest [expr {min($earliest, $arrival)}]
    }
    return [list $latest $earliest]
}

# The buffer that drives the input of a buffer, or NULL
proc driving_buffer {buffer} {
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
                return [$driver getInst]
            }
        }
    }
    return NULL
}

# A swap of the leaf buffer is tried first, then, where that is not enough,
# one of its driver too, which moves its other leaves as well: every port
# register must then stay within the bound
set leaf_swaps 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
            || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    lassign [port_leaf_span $net $port_clocked $port_mean] latest earliest
    if {$latest <= $port_bound} {
        continue
    }
    set setup_floor [expr {min([sta::worst_slack_scene $slow_scene max], $margin_setup_sta)}]
    set hold_floor [expr {min([sta::worst_slack_scene $fast_scene min], $margin_sta)}]
    set slew_ceiling [sta::max_slew_violation_count]
    set leaf [$driver getInst]
    set parent [driving_buffer $leaf]
    set trials {}
    foreach new [faster_flavours [$leaf getMaster]] {
        lappend trials [list [list $leaf $new]]
    }
    if {$parent ne "NULL"} {
        foreach leaf_new [concat [list [$leaf getMaster]] [faster_flavours [$leaf getMaster]]] {
            foreach parent_new [faster_flavours [$parent getMaster]] {
                lappend trials [list [list $leaf $leaf_new] [list $parent $parent_new]]
            }
        }
    }
    set kept {}
    foreach trial $trials {
        set undo {}
        foreach change $trial {
            lassign $change inst new
            lappend undo [list $inst [$inst getMaster]]
            replace_cell [$inst getName] [$new getName]
        }
        lassign [port_leaf_span $net $port_clocked $port_mean] now_latest now_earliest
        lassign [port_span $port_clocked $port_mean] all_latest all_earliest
        if {$now_latest <= $port_bound && $all_earliest >= -$port_bound
                && [sta::worst_slack_scene $slow_scene max] >= $setup_floor
                && [sta::worst_slack_scene $fast_scene min] >= $hold_floor
                && [sta::max_slew_violation_count] <= $slew_ceiling} {
            set kept $trial
            break
        }
        foreach change $undo {
            lassign $change inst old
            replace_cell [$inst getName] [$old getName]
        }
    }
    if {$kept eq {}} {
        puts [format "eco: port leaf %s %+.1f ps from the mean, no flavour of it or its driver brings it within %.0f ps" \
            [$net getName] $latest $port_bound]
        continue
    }
    foreach change $kept {
        lassign $change inst new
        incr leaf_swaps
        incr slvt_cells [string match *_ASAP7_75t_SL [$new getName]]
        puts "eco: port leaf [$net getName]: [$inst getName] now [$new getName]"
    }
    puts [format "eco: port leaf %s latest port register %+.1f -> %+.1f ps from the mean, all port registers %+.1f to %+.1f ps" \
        [$net getName] $latest $now_latest $all_earliest $all_latest]
}
sta::set_cmd_scene $previous_scene
puts "eco: $leaf_swaps port leaf buffers swapped"
if {$leaf_swaps > 0} {
    reread_parasitics
}
timing leaves

# ----------------------------------------------------------------------------
# Setup repair by threshold voltage
# ----------------------------------------------------------------------------

# Rounds of setup swaps on the worst endpoints, on the parasitics that the
# session holds; returns the number of swaps
proc setup_swap_rounds {label} {
    global slow_scene fast_scene setup_margin margin_setup_sta margin_sta slvt_cells slvt_ceiling
    set hold_floor_setup [expr {min($margin_sta, [sta::worst_slack_scene $fast_scene min])}]
    set slew_ceiling [sta::max_slew_violation_count]
    set setup_swaps 0
    for {set round 1} {$round <= 3} {incr round} {
        set path_ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 200 \
                           -endpoint_path_count 1 -slack_max $setup_margin]
        if {[llength $path_ends] == 0} {
            break
        }
        set round_swaps 0
        foreach endpoint [path_endpoints $path_ends] {
            set path_end [lindex [find_timing_paths -to $endpoint -path_delay max] 0]
            if {$path_end eq ""} {
                continue
            }
            # Each step tries every faster flavour of every cell on the
            # endpoint's path and keeps the one swap that gains most, so that
            # few cells change and hold loses little. Taking the cells nearest
            # the endpoint first, in a trial on run drt-3's database, needed 3
            # swaps for +3.25 ps where the stock repair needed 2 for +5.22 ps.
            set drivers [path_drivers $path_end]
            for {set step 0} {$step < [llength $drivers]} {incr step} {
                set slack [setup_slack $endpoint]
                if {$slack >= $margin_setup_sta} {
                    break
                }
                set setup_floor [expr {min([sta::worst_slack_scene $slow_scene max], $slack)}]
                set setup_misses [sta::endpoint_violation_count max]
                set best {}
                set best_slack [expr {$slack + 0.05e-12}]
                foreach inst $drivers {
                    set old [$inst getMaster]
                    foreach new [faster_flavours $old] {
                        set to_slvt [string match *_ASAP7_75t_SL [$new getName]]
                        if {$to_slvt && $slvt_cells >= $slvt_ceiling} {
                            continue
                        }
                        replace_cell [$inst getName] [$new getName]
                        set trial [setup_slack $endpoint]
                        if {$trial > $best_slack
                            && [sta::worst_slack_scene $slow_scene max] >= $setup_floor
                            && [sta::endpoint_violation_count max] <= $setup_misses
                            && [sta::worst_slack_scene $fast_scene min] >= $hold_floor_setup
                            && [sta::max_slew_violation_count] <= $slew_ceiling} {
                            set best [list $inst $new $to_slvt]
                            set best_slack $trial
                        }
                        replace_cell [$inst getName] [$old getName]
                    }
                }
                if {$best eq {}} {
                    break
                }
                lassign $best inst new to_slvt
                replace_cell [$inst getName] [$new getName]
                incr round_swaps
                incr slvt_cells $to_slvt
            }
        }
        puts "eco: $label setup round $round, [llength $path_ends] endpoints within the margin, $round_swaps flavour swaps"
        incr setup_swaps $round_swaps
        if {$round_swaps == 0} {
            break
        }
    }
    return $setup_swaps
}

set setup_swaps [setup_swap_rounds first]

set swapped 0
dict for {name state} [cell_state $block] {
    set old [lindex [dict get $cells_before $name] 0]
    set new [lindex $state 0]
    if {$old eq $new} {
        continue
    }
    if {![same_footprint $old $new]} {
        utl::error FLW 962 "eco: $name changed footprint from [$old getName] to [$new getName]"
    }
    incr swapped
}
if {[net_pins $block] ne $pins_before} {
    utl::error FLW 963 "eco: the flavour swaps changed connections"
}
puts "eco: $swapped cells changed flavour"
timing swapped

# ----------------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------------

# No slew repair: with the incremental global route open, repair_design
# builds its trees from the routes that the global router took from the
# detailed wires, and stopped on a net whose route reached one of its
# three pins (RSZ-0074, run eco-6). Slew is repaired before routing.

# Larger cells need a placement and a detailed route. The repair is not
# called without a miss; on its way out it destroys the wires of every net
# that the global router marked (runs eco-7 and eco-9), so the wires are
# held aside while it runs.
if {[sta::worst_slack_scene $slow_scene max] < $margin_setup_sta} {
    if {$setup_swaps > 0} {
        reread_parasitics
    }
    set held_wires [hold_wires_aside $block]
    repair_timing -setup -setup_margin $setup_margin -sequence sizeup -verbose
    attach_held_wires $block $held_wires
}
timing sizing

# ----------------------------------------------------------------------------
# Hold repair by threshold voltage
# ----------------------------------------------------------------------------

# A slower flavour of a cell on a short path keeps every wire, whereas one
# hold buffer needs a placement and a detailed route that sweeps the whole
# die (run route-3). Rounds of hold swaps on the worst endpoints; returns
# the number of swaps.
proc hold_swap_rounds {label} {
    global slow_scene fast_scene setup_margin hold_margin margin_sta
    set setup_floor [expr {min($setup_margin * 1e-12, [sta::worst_slack_scene $slow_scene max])}]
    set slew_ceiling [sta::max_slew_violation_count]
    set hold_swaps 0
    for {set round 1} {$round <= 3} {incr round} {
        set path_ends [find_timing_paths -path_delay min -sort_by_slack -group_path_count 200 \
                           -endpoint_path_count 1 -slack_max $hold_margin]
        if {[llength $path_ends] == 0} {
            break
        }
        set round_swaps 0
        foreach endpoint [path_endpoints $path_ends] {
            set path_end [lindex [find_timing_paths -to $endpoint -path_delay min] 0]
            if {$path_end eq ""} {
                continue
            }
            # Cells next to the endpoint first: they serve the fewest other paths
            foreach inst [path_drivers $path_end] {
                set slack [hold_slack $endpoint]
                if {$slack >= $margin_sta} {
                    break
                }
                set old [$inst getMaster]
                foreach new [slower_flavours $old] {
                    set hold_floor [expr {min([sta::worst_slack_scene $fast_scene min], $slack)}]
                    replace_cell [$inst getName] [$new getName]
                    if {[hold_slack $endpoint] > $slack + 0.05e-12
                        && [sta::worst_slack_scene $slow_scene max] >= $setup_floor
                        && [sta::worst_slack_scene $fast_scene min] >= $hold_floor
                        && [sta::max_slew_violation_count] <= $slew_ceiling} {
                        incr round_swaps
                        break
                    }
                    replace_cell [$inst getName] [$old getName]
                }
            }
        }
        puts "eco: $label hold round $round, [llength $path_ends] endpoints within the margin, $round_swaps flavour swaps"
        incr hold_swaps $round_swaps
        if {$round_swaps == 0} {
            break
        }
    }
    return $hold_swaps
}

set hold_swaps [hold_swap_rounds first]
puts "eco: $hold_swaps cells on short paths given a slower flavour"

# The swaps, for setup as for hold, leave their nets' estimates marked
# invalid, which stops the buffer repair (EST-0104; after setup swaps
# alone in run eco-10), so the estimates and the extraction are read again
if {$hold_swaps + $setup_swaps > 0} {
    reread_parasitics
}
timing holdvt

# Buffers for what the swaps left. The repair is not called without a
# miss; the wires are held aside while it runs (runs eco-7 and eco-10).
if {[sta::worst_slack_scene $fast_scene min] < $margin_sta} {
    set held_wires [hold_wires_aside $block]
    repair_timing -hold -hold_margin $hold_margin -verbose
    attach_held_wires $block $held_wires
}
timing hold

# ----------------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------------

set added {}
set resized {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend added $inst
    } elseif {![same_footprint [lindex [dict get $cells_before $name] 0] [$inst getMaster]]} {
        lappend resized $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set swapped 0
dict for {name state} [cell_state $block] {
    if {[dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] ne [lindex $state 0]
        && [same_footprint [lindex [dict get $cells_before $name] 0] [lindex $state 0]]} {
        incr swapped
    }
}
puts "eco: [llength $added] cells added, [llength $resized] resized, $swapped swapped"

# Flavour swaps keep every pin shape, so their wires stay valid. With no
# cell added, resized or moved and every wire still there, the incremental
# global route is left open: its end would destroy the wires of every net on
# a swapped cell, and the detailed router, which sweeps the whole die on each
# pass, would have to route them again (about 20 minutes a pass at 8
# threads, run route-3). A net that lost its wires anyway is routed again.
set kept_guides [dict create]
set unwired_now 0
foreach net [$block getNets] {
    if {[signal_net $net] && [$net getWire] eq "NULL"} {
        incr unwired_now
    }
}
if {[llength $added] == 0 && [llength $resized] == 0 && $unwired_now == 0} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set reroute [dict create]
    puts "eco: flavour swaps only, every wire kept and no net routed again"
} else {
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # ----------------------------------------------------------------------------
    # Routing of changed nets
    # ----------------------------------------------------------------------------

    # A net is routed again when its pins changed or one of its cells was
    # added, moved or given another footprint
    set reroute [dict create]
    set pins_after [net_pins $block]
    dict for {net pins} $pins_after {
        if {![dict exists $pins_before $net] || [dict get $pins_before $net] ne $pins} {
            dict set reroute $net 1
        }
    }
    dict for {name state} [cell_state $block] {
        if {![dict exists $cells_before $name]} {
            continue
        }
        set old [dict get $cells_before $name]
        if {[lrange $old 1 2] eq [lrange $state 1 2] && [same_footprint [lindex $old 0] [lindex $state 0]]} {
            continue
        }
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [signal_net $net]} {
                dict set reroute [$net getName] 1
            }
        }
    }
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [signal_net $net]} {
                dict set reroute [$net getName] 1
            }
        }
    }
    puts "eco: [dict size $reroute] nets changed by the repair"

    # The end of the incremental global route destroys the wires of every
    # net that it marked, also of those on a cell that only changed flavour,
    # so no net has its wire while it ends
    set held_wires [hold_wires_aside $block]
    global_route -end_incremental \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
    attach_held_wires $block $held_wires

    # Every changed net loses its wires, if the global route left any, and
    # every signal net without wires is routed again: the changed ones and
    # those whose wires the global route destroyed (flavour swaps among them)
    dict for {name _} $reroute {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set reroute [dict create]
    foreach net [$block getNets] {
        if {[signal_net $net] && [$net getWire] eq "NULL"} {
            dict set reroute [$net getName] 1
        }
    }
    puts "eco: [dict size $reroute] nets to route again"

    # The routed database carries the global route's guides of every net. The
    # detailed router lays tracks for every guide it reads, also over nets that
    # keep their wires. Only the nets that are routed again keep their guides;
    # the rest keep their wires, which the router's first passes leave alone.
    set guided 0
    set kept_guides [dict create]
    foreach net [$block getNets] {
        if {[dict exists $reroute [$net getName]]} {
            if {[llength [$net getGuides]] == 0} {
                utl::error FLW 964 "eco: net [$net getName] is to be routed again but has no guides"
            }
            incr guided
        } elseif {[llength [$net getGuides]] > 0} {
            set saved {}
            foreach guide [$net getGuides] {
                set box [$guide getBox]
                lappend saved [list [$guide getLayer] [$guide getViaLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                    [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
            }
            dict set kept_guides [$net getName] $saved
            $net clearGuides
        }
    }
    puts "eco: guides kept for $guided nets, cleared for [dict size $kept_guides]"
}

# Net of a name in the router's message: a net, or the net on a pin
proc message_net {block word} {
    set net [$block findNet $word]
    if {$net ne "NULL"} {
        return $net
    }
    set cut [string last / $word]
    if {$cut < 0} {
        return NULL
    }
    set inst [$block findInst [string range $word 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
        return NULL
    }
    set iterm [$inst findITerm [string range $word [expr {$cut + 1}] end]]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

# A pin without access point (DRT-1231) can stop the router on a net that
# was not touched. That net loses its wires as well, gets its guides back,
# and the router runs again.
set drt_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1]
set violations 0
if {[dict size $reroute] == 0} {
    puts "eco: no net to route again, detailed route skipped"
} else {
    # The clock tree's nets carry the tree builder's non-default rule
    # (double spacing), and their wires taper to the default rule at the
    # pins. The router, reading back wires that it did not route in this
    # session, checks the tapered pieces against the rule: 892 of the 893
    # metal spacing violations on M1 and M2 that it did not mend in runs
    # eco-8 and eco-10 lay on such pieces, 769 of them against a supply
    # rail. The nets that keep their wires lose the rule while the router
    # runs and get it back after; the nets that are routed again keep it.
    # On run drt-3's database the router then routed three nets in three
    # passes (85, 6, 0 violations) where it had left 930 (run eco-10).
    set kept_rules [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $reroute [$net getName]]} {
            continue
        }
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            dict set kept_rules [$net getName] $rule
            $net setNonDefaultRule NULL
        }
    }
    puts "eco: non-default rule taken off [dict size $kept_rules] nets that keep their wires"
    for {set round 1} {1} {incr round} {
        # The error that stops the router carries only its number, so the
        # pins come from the router's own messages
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$drt_args} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            set violations [detailed_route_num_drvs]
            break
        }
        puts "eco: detailed route stopped in round $round: $message"
        if {$round >= 3} {
            utl::error FLW 965 "eco: detailed route failed in round $round: $message"
        }
        set retry {}
        foreach {_ word} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
            set net [message_net $block $word]
            if {$net eq "NULL" || [$net getWire] eq "NULL"} {
                continue
            }
            odb::dbWire_destroy [$net getWire]
            set name [$net getName]
            if {[dict exists $kept_guides $name]} {
                foreach saved [dict get $kept_guides $name] {
                    lassign $saved layer via_layer x0 y0 x1 y1 congested to_term jumper
                    set guide [odb::dbGuide_create $net $layer $via_layer \
                        [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
                    $guide setIsConnectedToTerm $to_term
                    $guide setIsJumper $jumper
                }
                dict unset kept_guides $name
            }
            if {[dict exists $kept_rules $name]} {
                $net setNonDefaultRule [dict get $kept_rules $name]
                dict unset kept_rules $name
            }
            lappend retry $name
        }
        if {$retry eq {}} {
            utl::error FLW 965 "eco: detailed route failed: $message"
        }
        puts "eco: routing again with [llength $retry] more nets: $retry"
    }
    dict for {name rule} $kept_rules {
        [$block findNet $name] setNonDefaultRule $rule
    }
    puts "eco: non-default rule given back to [dict size $kept_rules] nets"
}

filler_placement $::env(FILL_CELLS)
global_connect

# ----------------------------------------------------------------------------
# Flavour swaps again after the route
# ----------------------------------------------------------------------------

# The nets routed again and the new cells change the delays that the swaps
# were chosen on (run eco-10 ended at -4.43 ps of setup at SS after its
# route), so the routed database is extracted and the swaps are repeated on
# that extraction. Swaps keep every wire; the incremental global route is
# opened for the global router's watch on the database and left open, as
# on the path without routing.
set routed_swaps 0
if {[dict size $reroute] > 0} {
    write_db $::env(RESULTS_DIR)/eco_routed.odb
    extract $::env(RESULTS_DIR)/eco_routed.odb $::env(RESULTS_DIR)/eco_routed.spef
    timing routed
    if {[sta::worst_slack_scene $slow_scene max] < $margin_setup_sta
        || [sta::worst_slack_scene $fast_scene min] < $margin_sta} {
        set pins_routed [net_pins $block]
        global_route -start_incremental
        incr routed_swaps [setup_swap_rounds routed]
        incr routed_swaps [hold_swap_rounds routed]
        if {[net_pins $block] ne $pins_routed} {
            utl::error FLW 963 "eco: the flavour swaps after the route changed connections"
        }
        puts "eco: $routed_swaps flavour swaps after the route"
    }
}

incr swapped $routed_swaps

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

write_db $::env(RESULTS_DIR)/eco_after.odb
lassign [extract $::env(RESULTS_DIR)/eco_after.odb $::env(RESULTS_DIR)/eco_after.spef] \
    unannotated_after partial_after
set after [timing after]
report_check_types -max_slew -violators -scenes slow

set unwired {}
foreach name $wired_before {
    set net [$block findNet $name]
    if {$net ne "NULL" && [signal_net $net] && [$net getWire] eq "NULL"} {
        lappend unwired $name
    }
}
foreach net [$block getNets] {
    if {[signal_net $net] && [$net getWire] eq "NULL" && ![dict exists $pins_before [$net getName]]} {
        lappend unwired [$net getName]
    }
}
set unplaced {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
    }
}

puts "eco: $swapped flavour swaps, [llength $resized] resized, [llength $added] added,\
      [dict size $reroute] nets routed again"
puts "eco: route violations $violations, nets without wires [llength $unwired],\
      unannotated drivers $unannotated_before -> $unannotated_after,\
      partly annotated $partial_before -> $partial_after, unplaced [llength $unplaced]"
puts [format "eco: %-22s %10s %10s" item before after]
foreach label {"setup WNS SS (ps)" "setup TNS SS (ps)" "hold WNS FF (ps)" "hold TNS FF (ps)"
               "slew violators" "setup endpoints" "hold endpoints"} old $before new $after {
    puts [format "eco: %-22s %10.2f %10.2f" $label $old $new]
}

if {[llength $unwired] > 0} {
    utl::error FLW 966 "eco: [llength $unwired] signal nets have no wires: [lrange $unwired 0 9]"
}
if {$partial_after > 0 || $unannotated_after > $unannotated_before} {
    utl::error FLW 967 "eco: open nets, $unannotated_after unannotated and $partial_after partly annotated drivers"
}
if {$violations > 0} {
    utl::error FLW 968 "eco: detailed route left $violations violations"
}
if {[llength $unplaced] > 0} {
    utl::error FLW 969 "eco: [llength $unplaced] cells are not placed: [lrange $unplaced 0 9]"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
