# ============================================================================
# eco.tcl    Timing and slew repair on the routed database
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
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)]  ? $::env(ECO_HOLD_MARGIN)  : 5}]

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

# Parasitics from the routed wires, read into each corner on its own. Read
# once for both, the fast corner's hold was 6 ps off the sign-off's.
proc extract {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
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

define_process_corner -ext_model_index 0 X
lassign [extract $::env(RESULTS_DIR)/eco_before.spef] unannotated_before partial_before
set before [timing before]
report_check_types -max_slew -violators -scenes slow

set pins_before  [net_pins $block]
set cells_before [cell_state $block]
set wired_before [wired_nets $block]
puts "eco: [llength $wired_before] signal nets with wires"

# ----------------------------------------------------------------------------
# Wires held aside
# ----------------------------------------------------------------------------

# The resizer runs each repair inside an incremental global route of its
# own, and the global router destroys the wires of every net that it
# routes again, flavour swaps included (runs eco-2 and eco-3). The wires
# are therefore detached from their nets while cells change, and given
# back afterwards to each net whose pins and cells stayed in place.
set held [dict create]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[signal_net $net] && $wire ne "NULL"} {
        $wire detach
        dict set held [$net getName] $wire
    }
}

# Fillers take every free site; new and resized cells need room
remove_fillers
source $::env(FASTROUTE_TCL)

# The incremental global route starts before the repair, so that it counts
# every net that the repair creates or changes as dirty and gives it guides
# at its end. Started after the repair, it left 42 new nets of the hold
# repair without guides (run eco-6).
global_route -start_incremental

# ----------------------------------------------------------------------------
# Setup repair by threshold voltage
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin -sequence vt_swap \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
    -skip_size_down -skip_last_gasp -verbose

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
# Slew, sizing and hold repair
# ----------------------------------------------------------------------------

repair_design -verbose
timing slew

repair_timing -setup -setup_margin $setup_margin -sequence sizeup -verbose
timing sizing

repair_timing -hold -hold_margin $hold_margin -verbose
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
puts "eco: [dict size $reroute] nets to route again"

global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set kept 0
dict for {name wire} $held {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
        odb::dbWire_destroy $wire
        continue
    }
    $wire attach $net
    if {[dict exists $reroute $name]} {
        odb::dbWire_destroy $wire
    } else {
        incr kept
    }
}
puts "eco: wires given back to $kept nets"

# The routed database carries the global route's guides of every net. The
# detailed router lays tracks for every guide it reads, also over the wires
# that were given back, and routed every net again on top of them (run
# eco-5). Only the nets that are routed again keep their guides; the rest
# keep their wires, which the router's first passes leave alone.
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
puts "eco: guides kept for $guided nets"

# A pin without access point (DRT-1231) can stop the router on a net that
# was not touched. Destroy that net's wires as well and route again.
set drt_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1]
if {[dict size $reroute] == 0} {
    # Flavour swaps alone keep every wire
    puts "eco: no net to route again, detailed route skipped"
    set violations 0
} elseif {[catch {detailed_route {*}$drt_args} message]} {
    puts "eco: detailed route stopped: $message"
    set retry {}
    foreach name [regexp -all -inline {[^ ]+} $message] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            # Its global route comes back, so that the router routes it
            if {[dict exists $kept_guides $name]} {
                foreach saved [dict get $kept_guides $name] {
                    lassign $saved layer via_layer x0 y0 x1 y1 congested to_term jumper
                    set guide [odb::dbGuide_create $net $layer $via_layer \
                        [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
                    $guide setIsConnectedToTerm $to_term
                    $guide setIsJumper $jumper
                }
            }
            lappend retry $name
        }
    }
    if {$retry eq {}} {
        utl::error FLW 965 "eco: detailed route failed: $message"
    }
    puts "eco: routing again with [llength $retry] more nets: $retry"
    detailed_route {*}$drt_args
    set violations [detailed_route_num_drvs]
} else {
    set violations [detailed_route_num_drvs]
}

filler_placement $::env(FILL_CELLS)
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

lassign [extract $::env(RESULTS_DIR)/eco_after.spef] unannotated_after partial_after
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
