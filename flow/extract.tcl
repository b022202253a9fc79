# Parasitics of a routed gregale database at both corners
#
#   EXTRACT_DB=FILE EXTRACT_SPEF=PREFIX openroad -no_init -exit flow/extract.tcl
#
# writes PREFIX_slow.spef and PREFIX_fast.spef. One extraction with the
# kit's rules gives nominal parasitics; the slow corner takes their
# capacitance times 1.12 and the fast one times 0.88, the maximum and
# minimum RC that sign-off applies to these rules, which hold no corners of
# their own. Extraction alters the router's patch wires in the database, so
# it runs in a session of its own that writes nothing else.

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(EXTRACT_SPEF)_slow.spef
adjust_rc -res_factor 1.0 -cc_factor [expr { 0.88 / 1.12 }] -gndc_factor [expr { 0.88 / 1.12 }]
write_spef $::env(EXTRACT_SPEF)_fast.spef
