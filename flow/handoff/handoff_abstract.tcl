read_db $::env(DB_IN)
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
