# =============================================================================
# utilization_spoil.tcl  Known-bad copy for the utilization check
# =============================================================================
#
# Usage: QRU_ODB=DATABASE QRU_SPOILED=COPY openroad -no_init -exit checks/utilization_spoil.tcl

read_db $::env(QRU_ODB)
set block [ord::get_db_block]

# Core cut to a square of its own height: aspect 1 and about 1.5 times the utilization
set core [$block getCoreArea]
set square [odb::Rect square [$core xMin] [$core yMin] [expr {[$core xMin] + [$core dy]}] [$core yMax]]
$block setCoreArea $square

file mkdir [file dirname $::env(QRU_SPOILED)]
write_db $::env(QRU_SPOILED)
