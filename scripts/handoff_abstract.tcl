read_db $::env(HANDOFF_SOURCE)/6_final.odb
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUTPUT)
