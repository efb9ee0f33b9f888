# Lane abstract for the cluster case

read_db $::env(CASE_INPUT)
write_abstract_lef -bloat_occupied_layers $::env(CASE_OUTPUT)
