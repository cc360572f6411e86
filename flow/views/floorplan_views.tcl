# ============================================================================
# floorplan_views.tcl : DEF and bloated abstract of the floorplan
# ============================================================================

read_db $::env(VIEW_DB)
write_def $::env(VIEW_DEF)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
