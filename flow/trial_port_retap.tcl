# ============================================================================
# trial_port_retap.tcl    Trial: port-register leaves re-tapped in their domain
# ============================================================================

# A trial, not part of the flow (run grt-6). Run from the project root with
# DB (a global route database), TARGET (ps from the mean beyond which a leaf
# counts as late or early), AIM (ps from the mean to aim for) and PS_PER_UM
# (wire delay assumed per micron to a new tap). Each clock leaf buffer whose
# port registers arrive beyond TARGET at SS on the global route estimate
# is disconnected from its tree net and connected to the branch net of the
# same clock domain (below the same gate, or the ungated tree) whose arrival,
# plus the assumed wire delay, brings its registers nearest to AIM; the
# changed nets are routed again globally, and the port registers' spread
# and the worst setup and hold are printed before and after. The database
# is not written.
set libdir $::env(PLATFORM_DIR)/lib/NLDM
proc corner_libs {tag} {
    set libs {}
    foreach family {AO INVBUF OA SEQ SIMPLE} { foreach vt {LVT RVT SLVT} {
        set found [glob -nocomplain $::libdir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
        lappend libs [string map [list _SS_nldm_ _${tag}_nldm_] [lindex $found 0]] } }
    foreach macro {fakeregfile_64x64 fakeregfile_32x46} { lappend libs $::libdir/$macro.lib }
    return $libs
}
define_corners ss ff
foreach lib [corner_libs SS] { read_liberty -corner ss $lib }
foreach lib [corner_libs FF] { read_liberty -corner ff $lib }
read_db $::env(DB)
set ::env(TEST_CONTROLS_FREE) 1
set ::clock_tree_built 1
if {![file isfile constraints/wcb_func.sdc]} { puts "trial_port_retap: FAIL run from the project root"; exit 1 }
source constraints/wcb_func.sdc
source flow/parasitics.tcl
set ::env(MIN_ROUTING_LAYER) M2; set ::env(MAX_ROUTING_LAYER) M7; set ::env(MIN_CLK_ROUTING_LAYER) M6
proc repair_timing_helper {args} {}
source flow/grt_pre.tcl
estimate_parasitics -global_routing
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
sta::set_cmd_scene [sta::find_scene ss]

proc is_buf {inst} { regexp {^(BUF|HB|INV)} [[$inst getMaster] getName] }

# port registers: D reached from an input port through buffers only, or Q reaching an output through buffers only
proc port_regs {} {
    set block [ord::get_db_block]
    set regs {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
        set todo [list $net]; set seen {}
        while {[llength $todo]} {
            set n [lindex $todo 0]; set todo [lrange $todo 1 end]
            if {[dict exists $seen [$n getName]]} continue
            dict set seen [$n getName] 1
            foreach it [$n getITerms] {
                set i [$it getInst]
                set m [[$i getMaster] getName]
                if {[regexp {^(SDF|DFF)} $m]} {
                    if {[$bterm getIoType] eq "INPUT" && [[$it getMTerm] getName] eq "D" } { dict set regs [$i getName] 1 }
                    if {[$bterm getIoType] eq "OUTPUT" && [$it isOutputSignal]} { dict set regs [$i getName] 1 }
                } elseif {[is_buf $i]} {
                    foreach o [$i getITerms] {
                        if {[$bterm getIoType] eq "INPUT" && [$o isOutputSignal] && [$o getNet] ne "NULL"} { lappend todo [$o getNet] }
                        if {[$bterm getIoType] eq "OUTPUT" && [$o isInputSignal] && [$o getNet] ne "NULL" && $it ne $o && [$it isOutputSignal]} { lappend todo [$o getNet] }
                    }
                }
            }
        }
    }
    return $regs
}

proc arrival {inst} {
    set p [get_pins [$inst getName]/CLK]
    return [get_property $p arrival_max_rise]
}
proc pin_arrival {iterm} {
    set p [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $p arrival_max_rise]
}
proc domain_root {net} {
    for {set k 0} {$k < 64} {incr k} {
        set d [$net getFirstOutput]
        if {$d eq "NULL"} { return $net }
        set i [$d getInst]
        if {![regexp {^BUF} [[$i getMaster] getName]]} { return $net }
        set nx ""
        foreach it [$i getITerms] { if {[$it isInputSignal]} { set nx [$it getNet] } }
        if {$nx eq "" || $nx eq "NULL"} { return $net }
        set net $nx
    }
    return $net
}
proc measure {label regs} {
    set all {}
    foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
        set i [[sta::sta_to_db_pin $pin] getInst]
        if {[[$i getMaster] isBlock]} continue
        lappend all [list [$i getName] [get_property $pin arrival_max_rise]]
    }
    set sum 0.0; foreach r $all { set sum [expr {$sum + [lindex $r 1]}] }
    set mean [expr {$sum / [llength $all]}]
    set lo 1e9; set hi -1e9; set over 0; set n 0
    foreach r $all { if {[dict exists $regs [lindex $r 0]]} { incr n; set d [expr {[lindex $r 1]-$mean}]; set lo [expr {min($lo,$d)}]; set hi [expr {max($hi,$d)}]; if {abs($d) > 45.5} {incr over} } }
    puts [format "trial_port_retap %s: mean %.1f, %d port registers from %+.1f to %+.1f, %d over 45.5" $label $mean $n $lo $hi $over]
    puts [format "trial_port_retap %s: setup SS %.1f hold FF %.1f" $label [expr {[sta::worst_slack_scene [sta::find_scene ss] max]*1e12}] [expr {[sta::worst_slack_scene [sta::find_scene ff] min]*1e12}]]
    return $mean
}

set regs [port_regs]
set allregs {}
foreach cell [all_registers -cells -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock]} { dict set allregs [$inst getName] 1 }
}
source flow/port_registers.tcl
foreach r [dict keys [port_registers $allregs 4]] { dict set regs $r 1 }
puts "trial_port_retap: [dict size $regs] port registers"
set mean [measure before $regs]

# Port-register leaves of the core clock beyond the bound: {kind worst first buffer net}
proc leaf_list {regs mean target} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set d [$net getFirstOutput]; if {$d eq "NULL"} continue
        set bi [$d getInst]
        if {![regexp {^BUF} [[$bi getMaster] getName]]} continue
        if {[[domain_root $net] getName] eq "ring_clk"} continue
        set worst -1e9; set first 1e9; set nport 0
        foreach it [$net getITerms] {
            set i [$it getInst]
            if {[dict exists $regs [$i getName]] && [[$it getMTerm] getName] eq "CLK"} {
                incr nport
                set a [expr {[arrival $i] - $mean}]
                set worst [expr {max($worst, $a)}]; set first [expr {min($first, $a)}]
            }
        }
        if {$nport == 0} continue
        if {$worst > $target} { lappend leaves [list late $worst $first $bi $net] }
        if {$first < -$target} { lappend leaves [list early $worst $first $bi $net] }
    }
    return $leaves
}

# Branch nets of the tree: {net arrival x y domain}
proc tap_list {} {
    set taps {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set d [$net getFirstOutput]; if {$d eq "NULL"} continue
        set i [$d getInst]
        if {![regexp {^BUF} [[$i getMaster] getName]] || [string match macro_clock* [$net getName]]} continue
        set branch 0
        foreach it [$net getITerms] { if {[$it isInputSignal] && [regexp {^(BUF|ICG)} [[[$it getInst] getMaster] getName]]} { set branch 1 } }
        if {!$branch} continue
        set b [$i getBBox]
        lappend taps [list $net [pin_arrival $d] [expr {([$b xMin]+[$b xMax])/2}] [expr {([$b yMin]+[$b yMax])/2}] [[domain_root $net] getName]]
    }
    return $taps
}

proc leaf_input {bi} {
    foreach it [$bi getITerms] { if {[$it isInputSignal]} { return $it } }
}

# Leaf net name -> {worst first} of its port registers
proc leaf_span {regs mean net} {
    set worst -1e9; set first 1e9
    foreach it [$net getITerms] {
        set i [$it getInst]
        if {[dict exists $regs [$i getName]] && [[$it getMTerm] getName] eq "CLK"} {
            set a [expr {[arrival $i] - $mean}]
            set worst [expr {max($worst, $a)}]; set first [expr {min($first, $a)}]
        }
    }
    return [list $worst $first]
}

set target [expr {$::env(TARGET) + 0.0}]
set aim    [expr {$::env(AIM) + 0.0}]
set rounds [expr {[info exists ::env(ROUNDS)] ? $::env(ROUNDS) : 4}]
set used {}
set tried {}
set early_mode [expr {[info exists ::env(EARLY)] ? $::env(EARLY) : "retap"}]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delay_estimate 12.0
set delay_count 0
set kept 0
for {set round 1} {$round <= $rounds} {incr round} {
    set leaves [leaf_list $regs $mean $target]
    set taps [tap_list]
    set used {}
    global_route -start_incremental
    set moves {}
    foreach leaf $leaves {
        lassign $leaf kind worst first bi net
        set in [leaf_input $bi]
        if {$kind eq "early" && $early_mode eq "delay"} {
            # A delay buffer before the leaf: the branch keeps its load
            if {$worst + $delay_estimate > $aim} continue
            set old [$in getNet]
            set buffer [odb::dbInst_create $block $delay_master port_delay_$delay_count]
            set delay_net [odb::dbNet_create $block port_delay_net_$delay_count]
            incr delay_count
            $delay_net setSigType CLOCK
            [$buffer findITerm A] connect $old
            [$buffer findITerm Y] connect $delay_net
            $in disconnect
            $in connect $delay_net
            lassign [$bi getLocation] lx ly
            $buffer setLocation $lx $ly
            $buffer setPlacementStatus PLACED
            lappend moves [list $kind $worst $first $bi $net $old $buffer \
                [expr {$first + $delay_estimate}] [expr {$worst + $delay_estimate}]]
            continue
        }
        set old [$in getNet]
        set root [[domain_root $old] getName]
        set a_in [pin_arrival $in]
        set b [$bi getBBox]; set x [expr {([$b xMin]+[$b xMax])/2}]; set y [expr {([$b yMin]+[$b yMax])/2}]
        set best ""
        foreach tap $taps {
            lassign $tap tnet ta tx ty troot
            set tname [$tnet getName]
            if {$troot ne $root || $tnet eq $net || $tnet eq $old} continue
            if {[dict exists $used $tname] || [dict exists $tried [$net getName],$tname]} continue
            set dist [expr {(abs($tx-$x)+abs($ty-$y))/double($dbu)}]
            set shift [expr {$ta + $dist * $::env(PS_PER_UM) - $a_in}]
            set new_worst [expr {$worst + $shift}]
            set new_first [expr {$first + $shift}]
            if {$kind eq "late"} {
                if {$new_worst > $worst - 5 || $new_first < -$aim} continue
                set cost [expr {abs($new_worst - $aim / 2) + 0.2 * $dist}]
            } else {
                if {$new_first < $first + 5 || $new_worst > $aim} continue
                set cost [expr {abs($new_first + $aim / 2) + 0.2 * $dist}]
            }
            if {$best eq "" || $cost < [lindex $best 1]} { set best [list $tnet $cost $new_worst $new_first $dist] }
        }
        if {$best eq ""} continue
        lassign $best tnet cost nw nf dist
        $in disconnect
        $in connect $tnet
        dict set used [$tnet getName] 1
        dict set tried [$net getName],[$tnet getName] 1
        lappend moves [list $kind $worst $first $bi $net $old $tnet $nf $nw]
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    set mean [measure "round $round ([llength $moves] moves)" $regs]
    # Undo the moves that overshot the other bound or did not help
    global_route -start_incremental
    set undone 0
    foreach move $moves {
        lassign $move kind worst first bi net old tnet nf nw
        lassign [leaf_span $regs $mean $net] new_worst new_first
        set good [expr {$kind eq "late" ? ($new_worst < $worst - 3 && $new_first > -$target)
                                        : ($new_first > $first + 3 && $new_worst < $target)}]
        puts [format "trial_port_retap: round %d %s %s %+.1f/%+.1f -> %s: predicted %+.1f/%+.1f, now %+.1f/%+.1f%s" \
            $round $kind [$net getName] $first $worst [$tnet getName] $nf $nw $new_first $new_worst [expr {$good ? "" : ", undone"}]]
        if {!$good} {
            set in [leaf_input $bi]
            $in disconnect
            $in connect $old
            if {[string match port_delay_* [$tnet getName]]} {
                set delay_net [[$tnet findITerm Y] getNet]
                foreach it [$tnet getITerms] { $it disconnect }
                odb::dbInst_destroy $tnet
                odb::dbNet_destroy $delay_net
            } else {
                dict unset used [$tnet getName]
            }
            incr undone
        } else {
            incr kept
        }
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    set mean [measure "round $round, $undone undone" $regs]
    if {[llength $moves] == 0} break
}
puts "trial_port_retap: $kept leaves re-tapped"
