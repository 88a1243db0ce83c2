# EXTRACTION IN A SESSION OF ITS OWN
# Run by the repair stage on its input database before it reads it. The
# wires are extracted with the platform's rules and the cuts' resistances
# (as in the repair stage's extract_wires) and written as SPEF; the database
# is not written. On R27's database, a detailed route that kept the routed
# wires, run in a session that had extracted them first, printed markers on
# untouched nets from its first pass on (the eco3 try: 2.97 million at 70%
# of the pass); without the extraction in that session it printed none
# (probes on R27 with 204 nets taken off, with and without extraction).
source [file dirname [info script]]/load.tcl
read_stage $::env(EXTRACT_STAGE)
set tech [ord::get_db_tech]
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_ohms { [$tech findLayer $layer] setResistance $ohms }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
