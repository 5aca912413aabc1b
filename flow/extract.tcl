source [file dirname [info script]]/load.tcl
read_db $build/$::env(FLOW_EXTRACT_DB).odb

# Extraction drops the router's patches from the database in memory, so it runs in a session of its
# own that writes only the parasitics.

# The technology LEF gives the cuts no resistance. setRC.tcl's set_layer_rc -via puts the kit's values
# on the cut layers, where extract_parasitics reads them, so it must stay ahead of the extraction.
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 rc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$::env(FLOW_EXTRACT_DB).spef
