# ============================================================================
# extract.tcl : parasitics of one stage's routed database
# ============================================================================

source [file dirname [info script]]/common.tcl

# Extraction alters the database's wires, so it runs in a session of its own
# whose database is not written back
set stage $::env(FLOW_STAGE)
flow_read_liberty slow
read_db $out/$stage.odb
file mkdir $out/reports
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $out/reports/$stage.spef
