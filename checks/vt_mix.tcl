# =============================================================================
# vt_mix.tcl  SLVT share of the placed standard cells
# =============================================================================
#
# Usage: openroad -exit -no_init checks/vt_mix.tcl with QRU_ODB set to the
# database. Taps, fill and decap cells are left out, as in the sign-off
# figure placed_cells. The limit is the specification's: SLVT at most 28% of
# cells.

if {![info exists ::env(QRU_ODB)] || ![file isfile $::env(QRU_ODB)]} {
  puts "FAIL vt_mix: no database (QRU_ODB)"
  exit 1
}
set odb_file $::env(QRU_ODB)
set limit_pct 28.0

read_db $odb_file
set block [ord::get_db_block]

set total 0
set slvt 0
set lvt 0
set rvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match "DECAP*" $name] || [string match "TAPCELL*" $name] || [string match "FILLER*" $name]} {
    continue
  }
  incr total
  if {[string match "*_ASAP7_75t_SL" $name]} {
    incr slvt
  } elseif {[string match "*_ASAP7_75t_L" $name]} {
    incr lvt
  } elseif {[string match "*_ASAP7_75t_R" $name]} {
    incr rvt
  }
}

if {$total == 0} {
  puts "FAIL vt_mix: no standard cells in $odb_file"
  exit 1
}

set share [expr {100.0 * $slvt / $total}]
puts [format "vt_mix cells %d  LVT %d  RVT %d  SLVT %d  SLVT share %.2f%%  limit %.1f%%" \
  $total $lvt $rvt $slvt $share $limit_pct]
if {$share > $limit_pct} {
  puts "FAIL vt_mix: SLVT share above the limit"
  exit 1
}
puts "PASS vt_mix"
