# ============================================================================
# check_routed.tcl : lists the nets of a routed database that have no wire
# ============================================================================
# openroad -exit flow/check_routed.tcl with ROUTED_DB set to an odb file.
# Fails (non-zero exit) when a net with two or more pins has no wire.
source flow/lib/routed.tcl
set db [odb::dbDatabase_create]
odb::read_db $db $::env(ROUTED_DB)
require_routed [[$db getChip] getBlock] "check_routed $::env(ROUTED_DB)"
