# Abstract of one level, from its final database, made as the tile's is
read_db $::env(HANDOFF_DB)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF).tmp
