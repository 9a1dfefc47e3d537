# ============================================================================
# grt_pre.tcl    Layer adjustments for global routing
# ============================================================================

# The detailed router's first pass left 27,510 violations on run route-1,
# three quarters of them on M2 and M3 (end-of-line keep-out, shorts and
# spacing at pin access), where global routing had used 46% and 52% of the
# tracks against 12% on M7. Reserving more of the lower layers moves long
# wires up. Set here rather than at the floorplan, so that the placer does
# not inflate cells by them. Run drt-3 reserved more of M2 and M3 (0.65
# and 0.55 against 0.50 and 0.40): global routing's demand there fell by
# 29% and 19% with no overflow, the first pass's violations from 21,725 to
# 19,450 and detailed routing from 96 to 82.5 minutes, for 3% more wire
# and -4.6 ps of routed setup at SS, which two flavour swaps of the ECO
# stage recover (run eco-9).
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.55
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.20
set_global_routing_layer_adjustment M7 0.15

# Clock nets above the macros (run grt-1)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Port budgets against the routed estimate's mean clock arrival
# ----------------------------------------------------------------------------

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints choose when they are read (constraints/wcb_func.sdc).
# The tree stage chose it on placement estimates and wrote it into the
# stage's SDC, so this stage repaired against a register that was no longer
# at the mean: in run route-3 it arrived about 25 ps after the mean at FF,
# the repair saw +18 ps of hold on rwd_data[435], and the sign-off, which
# chooses again, found -10.8 ps. The constraints are read again before the
# timing repair, with the global route's parasitics, so that the repair
# times the ports as the sign-off does. Leaves with a slow clock pin are
# centred on their registers first (flow/leaf_slew.tcl), the port
# registers' clock leaves are then balanced against that mean
# (flow/port_balance.tcl), and the constraints are read once more after it.
set ::flow_dir [file dirname [file normalize [info script]]]
rename repair_timing_helper orfs_repair_timing_helper
proc repair_timing_helper {args} {
    set ::clock_tree_built 1
    source $::env(CONSTRAINTS_SDC)
    estimate_parasitics -global_routing
    source [file join $::flow_dir leaf_slew.tcl]
    source [file join $::flow_dir port_balance.tcl]
    source $::env(CONSTRAINTS_SDC)
    estimate_parasitics -global_routing
    puts "grt_pre: constraints read again before the timing repair"
    orfs_repair_timing_helper {*}$args
}
