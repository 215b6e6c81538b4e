read_db $::env(FINAL_ODB)

# ABSTRACT
# Every routing layer is taken as blocked over the whole block, since the
# signal routing fills M2 to M7 and the supply mesh covers M8 and M9.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
