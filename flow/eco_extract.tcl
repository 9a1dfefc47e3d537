# ============================================================================
# eco_extract.tcl    Parasitics of a routed database, in a session of its own
# ============================================================================

# Run by flow/eco.tcl with ECO_EXTRACT_DB, ECO_EXTRACT_SPEF and RCX_RULES
# set. The extraction rewrites the wires of the database it reads; after an
# extraction in the ECO session, the detailed router counted over a million
# violations in the first pass on wires that it had routed clean (runs
# eco-5 and route-3). This session reads the database, writes the SPEF and
# writes no database.

foreach name {ECO_EXTRACT_DB ECO_EXTRACT_SPEF RCX_RULES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "eco_extract: $name is not set"
        exit 1
    }
}
if {![file exists $::env(ECO_EXTRACT_DB)]} {
    puts "eco_extract: no database $::env(ECO_EXTRACT_DB)"
    exit 1
}
read_db $::env(ECO_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
puts "eco_extract: wrote $::env(ECO_EXTRACT_SPEF)"
