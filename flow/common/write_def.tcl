# =============================================================================
# write_def.tcl
# Write a stage database as DEF for pictures
# =============================================================================
read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
