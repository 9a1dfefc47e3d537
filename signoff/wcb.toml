# ============================================================================
# wcb.toml    Sign-off configuration of the write combiner
# ============================================================================

include = ["signoff/wcb.limits.toml", "signoff/wcb.sources.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/wcb/results/asap7/wcb/base/1_2_yosys.v"
odb   = "build/wcb/results/asap7/wcb/base/6_final.odb"
gds   = "build/wcb/results/asap7/wcb/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/wcb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wcb_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's register-file views carry placeholder power tables, and the
# limits give each macro its power, so the Liberty is a run-time copy without
# them (make macro-libs)
[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]
lib   = "build/macros/fakeregfile_64x64.lib"

[[macro]]
name  = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]
lib   = "build/macros/fakeregfile_32x46.lib"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Power and drop are taken over the workload run's sustained window (full-line
# writes of random data, tracker full, packer busy), not over its ramp-up and
# drain, which lower the average
[power]
from_ns = "workload_start_ns"
to_ns   = "workload_end_ns"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops after the floorplan and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# Flit bits that are zero in every beat by the flit layout: the header's
# reserved bits, slot bits above the NDR and BISnp fields, the link layer's
# reserved bytes and the CRC and FEC bytes of beat 3 (interface document,
# sections 4.6 to 4.8)
[[allow]]
what   = "constant_output"
names  = [
    "flit_data[2]", "flit_data[3]", "flit_data[112]", "flit_data[113]", "flit_data[114]", "flit_data[115]",
    "flit_data[116]", "flit_data[117]", "flit_data[118]", "flit_data[119]", "flit_data[120]", "flit_data[121]",
    "flit_data[122]", "flit_data[123]", "flit_data[124]", "flit_data[125]", "flit_data[126]", "flit_data[127]",
    "flit_data[130]", "flit_data[131]", "flit_data[194]", "flit_data[195]", "flit_data[196]", "flit_data[197]",
    "flit_data[198]", "flit_data[199]", "flit_data[224]", "flit_data[225]", "flit_data[226]", "flit_data[227]",
    "flit_data[228]", "flit_data[229]", "flit_data[230]", "flit_data[231]", "flit_data[232]", "flit_data[233]",
    "flit_data[234]", "flit_data[235]", "flit_data[236]", "flit_data[237]", "flit_data[238]", "flit_data[239]",
    "flit_data[240]", "flit_data[241]", "flit_data[242]", "flit_data[243]", "flit_data[244]", "flit_data[245]",
    "flit_data[246]", "flit_data[247]", "flit_data[248]", "flit_data[249]", "flit_data[250]", "flit_data[251]",
    "flit_data[252]", "flit_data[253]", "flit_data[254]", "flit_data[255]", "flit_data[258]", "flit_data[259]",
    "flit_data[322]", "flit_data[323]", "flit_data[324]", "flit_data[325]", "flit_data[326]", "flit_data[327]",
    "flit_data[352]", "flit_data[353]", "flit_data[354]", "flit_data[355]", "flit_data[356]", "flit_data[357]",
    "flit_data[358]", "flit_data[359]", "flit_data[360]", "flit_data[361]", "flit_data[362]", "flit_data[363]",
    "flit_data[364]", "flit_data[365]", "flit_data[366]", "flit_data[367]", "flit_data[368]", "flit_data[369]",
    "flit_data[370]", "flit_data[371]", "flit_data[372]", "flit_data[373]", "flit_data[374]", "flit_data[375]",
    "flit_data[376]", "flit_data[377]", "flit_data[378]", "flit_data[379]", "flit_data[380]", "flit_data[381]",
    "flit_data[382]", "flit_data[383]", "flit_data[386]", "flit_data[387]", "flit_data[450]", "flit_data[451]",
    "flit_data[452]", "flit_data[453]", "flit_data[454]", "flit_data[455]", "flit_data[480]", "flit_data[481]",
    "flit_data[482]", "flit_data[483]", "flit_data[484]", "flit_data[485]", "flit_data[486]", "flit_data[487]",
    "flit_data[488]", "flit_data[489]", "flit_data[490]", "flit_data[491]", "flit_data[492]", "flit_data[493]",
    "flit_data[494]", "flit_data[495]", "flit_data[496]", "flit_data[497]", "flit_data[498]", "flit_data[499]",
    "flit_data[500]", "flit_data[501]", "flit_data[502]", "flit_data[503]", "flit_data[504]", "flit_data[505]",
    "flit_data[506]", "flit_data[507]", "flit_data[508]", "flit_data[509]", "flit_data[510]", "flit_data[511]",
]
reason = "unused and reserved bits of the flit layout, zero in every beat"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# Each reset pin enters a two-flop synchronizer in each domain that it resets.
# In test mode scan_mode bypasses them, so the scheme holds in func only.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
to     = ["u_core_reset_sync.stage1_q", "u_ring_reset_core_sync.stage1_q", "u_ring_reset_sync.stage1_q"]
modes  = ["func"]
reason = "reset pins, each synchronized in its own domain before use"

# The core side of the register handshake takes the ring reset from the ring
# node's synchronized reset, so that it enters and leaves reset after the node
[[crossing]]
scheme = "reset"
from   = ["u_ring_reset_sync.stage2_q"]
to     = ["u_regs.u_node_reset_sync.stage1_q"]
modes  = ["func"]
reason = "ring node's reset, synchronized again in clk to reset the core side of the handshake after the node"

# Handshake and reset views between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.core_reset", "u_regs.ring_ack", "u_ring_node.ring_request", "u_ring_node.u_core_reset_sync.out"]
reason = "four-phase request and acknowledge, and the core reset seen by the ring and returned to the core"

# Register access data, held stable from before the request is raised until
# the acknowledge falls
[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.ring_out_data"]
to     = ["u_regs.ring_rdata", "u_regs.ring_error", "u_regs.idle_timeout", "u_regs.high_water", "u_regs.control_flush"]
reason = "ring request address and write data, loaded by the node before it raises its request and held until it has seen the acknowledge; the core side uses them only after the synchronized request, and its handshake is reset only after the node's, so it never serves a request while the node reloads or clears its packet"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ring_rdata", "u_regs.ring_error"]
to     = ["u_ring_node.ring_out_data"]
reason = "read data and error flag, loaded by the core with its acknowledge and held until it serves the next request, and loaded by the ring node only after the synchronized acknowledge; the core side is reset only after the node, which then takes no response"
