# ============================================================================
# write_def.tcl : DEF of a stage's database, for the layout pictures
# ============================================================================

# Run as: DEF_DB=IN.odb DEF_OUT=OUT.def openroad -no_init -exit scripts/write_def.tcl

read_db $::env(DEF_DB)
write_def $::env(DEF_OUT)
