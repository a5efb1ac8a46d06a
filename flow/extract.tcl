source flow/config.tcl
set_thread_count $backend_threads

# Parasitics of a routed database, in a session of their own: extraction
# drops the router's patch shapes from the database that it runs in, so no
# stage that writes a database extracts first.
read_cell_lefs
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(EXTRACT_SPEF)
if {![file exists $::env(EXTRACT_SPEF)]} {
  utl::error FLW 72 "No parasitics written to $::env(EXTRACT_SPEF)"
}
