# ============================================================================
# leaf_slew.tcl    Leaf buffers of slow leaf nets centred on their registers
# ============================================================================

# Sourced by grt_pre.tcl before the port-register balancing, with the
# global route parasitics estimated. A leaf net (a tree buffer's net that
# drives registers only) is routed as a signal on M2 to M4. The tree stage
# moves a leaf buffer to the median of its registers (flow/cts_post.tcl),
# which for a leaf of two register groups leaves the buffer at the larger
# group and the other group at the end of a long thin wire: on run route-4
# three tag registers of one combine entry stood 30 to 34 um from their
# leaf buffer and saw 49.3 ps of clock pin slew at FF against the
# specification's 45 (run grt-8). A leaf whose worst register clock pin
# slew at FF exceeds the bound below moves its buffer, with the tree
# builder's dummy loads, to the centre of its registers' bounding box,
# which halves the longest distance; its arrival changes little, since the
# buffer and its input stay the same. A move that did not lower the leaf's
# worst slew is undone. On run route-5's tree the step moved one leaf
# buffer by 15.3 um and took that leaf's worst slew at FF from 68.0 to
# 31.1 ps on the global route estimate, the next worst register leaf being
# at 26.2 ps, with the port registers as before (run grt-10).

set leaf_slew_bound 35.0
set leaf_scene      [sta::find_scene fast]

namespace eval leaf_slew {}

proc leaf_slew::worst {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]
                || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            continue
        }
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    return $worst
}

set previous_scene [sta::cmd_scene]
sta::set_cmd_scene $leaf_scene
set block [ord::get_db_block]

# Leaf nets: driven by a tree buffer, with registers and no buffer or gate
set leaves {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
            || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]
            || [string match macro_clock* [$net getName]]} {
        continue
    }
    set registers {}
    set dummies {}
    set other 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match clkload* [$inst getName]]} {
            lappend dummies $inst
        } elseif {[regexp {^(SDF|DFF)} $master]} {
            lappend registers $iterm
        } else {
            set other 1
        }
    }
    if {$other || [llength $registers] < 2} {
        continue
    }
    set worst [leaf_slew::worst $net]
    if {$worst > $leaf_slew_bound} {
        lappend leaves [list $net [$driver getInst] $registers $dummies $worst]
    }
}

set moves {}
if {[llength $leaves]} {
    global_route -start_incremental
    foreach leaf $leaves {
        lassign $leaf net buffer registers dummies worst
        set xs {}
        set ys {}
        foreach iterm $registers {
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set box [$buffer getBBox]
        set dx [expr {([lindex $xs 0] + [lindex $xs end]) / 2 - ([$box xMin] + [$box xMax]) / 2}]
        set dy [expr {([lindex $ys 0] + [lindex $ys end]) / 2 - ([$box yMin] + [$box yMax]) / 2}]
        set undo {}
        foreach moved [concat [list $buffer] $dummies] {
            lassign [$moved getLocation] x y
            lappend undo [list $moved $x $y]
            $moved setLocation [expr {$x + $dx}] [expr {$y + $dy}]
            $moved setPlacementStatus PLACED
        }
        lappend moves [list $net $worst $undo [expr {(abs($dx) + abs($dy)) / double([$block getDbUnitsPerMicron])}]]
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing

    # A move that did not lower the leaf's worst slew is undone
    set undone 0
    set kept {}
    global_route -start_incremental
    foreach move $moves {
        lassign $move net before undo distance
        set after [leaf_slew::worst $net]
        puts [format "leaf_slew: %s moved %.1f um, worst clock pin slew at FF %.1f -> %.1f ps" \
            [$net getName] $distance $before $after]
        if {$after < $before} {
            continue
        }
        foreach entry $undo {
            lassign $entry inst x y
            $inst setLocation $x $y
        }
        incr undone
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts "leaf_slew: [llength $moves] leaf buffers moved, $undone moved back"
} else {
    puts "leaf_slew: no leaf over $leaf_slew_bound ps at FF"
}
sta::set_cmd_scene $previous_scene
