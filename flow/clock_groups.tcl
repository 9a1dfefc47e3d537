# ============================================================================
# clock_groups.tcl    Clock arrival by register group, hold and clock slew
# ============================================================================

# A diagnostic, outside the flow's stages. Run from the project root with
# GROUPS_DB (any database from the tree stage on) and GROUPS_OUT (a folder
# outside the repository). With GROUPS_SPEF set it reads that extraction;
# with GROUPS_ROUTE=1 it first routes the database globally with the
# layer settings of flow/grt_pre.tcl (no repair); otherwise it estimates
# from the database's own global route, so the database must come from
# the global route stage or later. The constraints are read after the
# parasitics, so that the port budgets' reference register is chosen on
# them, over SS, TT and FF together.
#
# It writes GROUPS_OUT/arrivals.tsv (register clock pin and its SS arrival
# in ps) and prints the worst setup at SS, the worst hold at SS, TT and FF,
# the hold endpoints at FF and the worst clock pin slew. The arrivals are
# summed up by flow/clock_groups.py.

proc fail {message} {
    puts "clock_groups: FAIL $message"
    exit 1
}

foreach name {GROUPS_DB GROUPS_OUT PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {![file isfile $::env(GROUPS_DB)]} {
    fail "no file $::env(GROUPS_DB)"
}
if {![file isfile constraints/wcb_func.sdc]} {
    fail "run from the project root, constraints/wcb_func.sdc not found"
}
file mkdir $::env(GROUPS_OUT)

set libdir $::env(PLATFORM_DIR)/lib/NLDM
proc corner_libs {tag} {
    set libs {}
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        foreach vt {LVT RVT SLVT} {
            set found [glob -nocomplain $::libdir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]
            if {[llength $found] != 1} {
                fail "expected one $family $vt SS library, found [llength $found]"
            }
            set lib [string map [list _SS_nldm_ _${tag}_nldm_] [lindex $found 0]]
            if {![file isfile $lib]} {
                fail "no library $lib"
            }
            lappend libs $lib
        }
    }
    foreach macro {fakeregfile_64x64 fakeregfile_32x46} {
        lappend libs $::libdir/$macro.lib
    }
    return $libs
}

define_corners ss tt ff
foreach corner {ss tt ff} {
    foreach lib [corner_libs [string toupper $corner]] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(GROUPS_DB)

# The flow's own setting, so that the scan controls are timed as in the flow
set ::env(TEST_CONTROLS_FREE) 1
set ::clock_tree_built 1
source constraints/wcb_func.sdc
source flow/parasitics.tcl

if {[info exists ::env(GROUPS_SPEF)] && $::env(GROUPS_SPEF) ne ""} {
    foreach corner {ss tt ff} {
        read_spef -corner $corner $::env(GROUPS_SPEF)
    }
} else {
    if {[info exists ::env(GROUPS_ROUTE)] && $::env(GROUPS_ROUTE)} {
        set ::env(MIN_ROUTING_LAYER) M2
        set ::env(MAX_ROUTING_LAYER) M7
        set ::env(MIN_CLK_ROUTING_LAYER) M6
        # grt_pre.tcl wraps the flow's repair procedure, which a plain
        # session lacks
        proc repair_timing_helper {args} {}
        source flow/grt_pre.tcl
        global_route -congestion_iterations 30
    }
    estimate_parasitics -global_routing
}
set_propagated_clock [all_clocks]
source constraints/wcb_func.sdc

puts [format "clock_groups: setup SS %.1f ps" \
    [expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12}]]
foreach corner {ss tt ff} {
    puts [format "clock_groups: hold %s %.1f ps" $corner \
        [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}]]
}
report_checks -path_delay min -corner ff -group_path_count 10 -format end -digits 1

set worst 0
set worst_pin ""
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
}
puts [format "clock_groups: worst clock pin slew %.1f ps at %s (largest over the corners)" \
    $worst $worst_pin]

sta::set_cmd_scene [sta::find_scene ss]
set out [open $::env(GROUPS_OUT)/arrivals.tsv w]
foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    puts $out "[get_full_name $pin]\t[get_property $pin arrival_max_rise]"
}
close $out
puts "clock_groups: arrivals in $::env(GROUPS_OUT)/arrivals.tsv"
