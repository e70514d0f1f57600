# =============================================================================
# clock_tree_spoil.tcl  Known-bad copy for the clock tree check
# =============================================================================
#
# Usage: QRU_ODB=DATABASE QRU_SPOILED=COPY openroad -no_init -exit checks/clock_tree_spoil.tcl

read_db $::env(QRU_ODB)
set block [ord::get_db_block]

# Gate with the most registers below it
proc registers_below {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match {BUF*} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [registers_below [$output getNet]]
        }
      }
    } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

set gate NULL
set most 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set count [registers_below [[$inst findITerm GCLK] getNet]]
  if {$count > $most} {
    set gate $inst
    set most $count
  }
}
if {$gate eq "NULL"} {
  error "clock_tree_spoil: no clock gate in $::env(QRU_ODB)"
}

# Six buffers ahead of its clock pin, beside the gate, delay its branch by
# about 120 ps at SS
set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set clock_pin [$gate findITerm CLK]
lassign [$gate getLocation] x y
for {set index 0} {$index < 6} {incr index} {
  set above [$clock_pin getNet]
  set buffer [odb::dbInst_create $block $master clock_tree_spoil_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set below [odb::dbNet_create $block clock_tree_spoil_net_$index]
  $below setSigType CLOCK
  $clock_pin disconnect
  [$buffer findITerm A] connect $above
  [$buffer findITerm Y] connect $below
  $clock_pin connect $below
}
puts "clock_tree_spoil: 6 buffers ahead of [$gate getName]/CLK ($most registers)"

file mkdir [file dirname $::env(QRU_SPOILED)]
write_db $::env(QRU_SPOILED)
