source flow/setup.tcl

read_db $::build/eco/$top.odb

# database, DEF and netlist go out before extraction, which drops the router's patches
save final

# parasitics for hand-off and the corner reports
# the kit has one set of extraction rules, so one file serves every corner
parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::build/final/$top.spef
