# ============================================================================
# extract.tcl : parasitics of a routed database in a separate session
# ============================================================================

# extract_parasitics rewrites the wires of every routed net it reads and
# drops the router's patches. The database of this session is therefore
# never written, and a stage that routes again reads only the SPEF.
set_thread_count $::env(NUM_CORES)
read_db $::env(EXTRACT_ODB)

# The rules hold no via resistance, so the cuts get the ohms of setRC.tcl.
foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $via] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
