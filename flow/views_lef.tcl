# Abstracts of the final database, for the hand-off LEF
read_db $::env(VIEWS_DB)

# every occupied layer covered whole, and the shapes themselves
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_WORK)/atp_cover.lef
write_abstract_lef $::env(VIEWS_WORK)/atp_shapes.lef
