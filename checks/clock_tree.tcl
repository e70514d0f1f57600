# =============================================================================
# clock_tree.tcl  Clock skew and insertion delay at three corners
# =============================================================================
#
# Usage: QRU_ODB=DATABASE openroad -no_init -exit checks/clock_tree.tcl
# QRU_SDC selects other constraints (default: the functional mode's). Where
# QRU_SPEF names an existing file its parasitics are read, else they are
# estimated from placement.

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set corners {SS TT FF}

proc fail {message} {
  puts "FAIL clock_tree: $message"
  exit 1
}

if {![info exists ::env(QRU_ODB)]} {
  fail "QRU_ODB is not set"
}
set odb_file [file normalize $::env(QRU_ODB)]
if {![file exists $odb_file]} {
  fail "no database $odb_file"
}
set sdc_file [expr {[info exists ::env(QRU_SDC)] ? [file normalize $::env(QRU_SDC)] : "$root/constraints/qru_func.sdc"}]
set spef_file ""
if {[info exists ::env(QRU_SPEF)] && [file exists $::env(QRU_SPEF)]} {
  set spef_file [file normalize $::env(QRU_SPEF)]
}

# =============================================================================
# One session a corner
# =============================================================================

# A pin's arrival property is the worst over every corner loaded, so each
# corner is timed in a session of its own and the results are collected here.
if {![info exists ::env(QRU_CORNER)]} {
  set rows {}
  set tree {}
  foreach corner $corners {
    set ::env(QRU_CORNER) $corner
    if {[catch {exec openroad -no_init -no_splash -exit -threads 4 $script 2>@1} output]} {
      puts [join [lrange [split $output "\n"] end-15 end] "\n"]
      fail "the $corner session failed"
    }
    set found 0
    foreach line [split $output "\n"] {
      if {[lindex $line 0] eq "ROW"} {
        lappend rows [lrange $line 1 end]
        incr found
      } elseif {[lindex $line 0] eq "TREE" && $tree eq ""} {
        set tree [lrange $line 1 end]
      } elseif {[regexp {^(FAIL|WARNING|NOTE) } $line]} {
        puts $line
      }
    }
    if {$found != 2} {
      fail "no result from the $corner session"
    }
  }
  unset ::env(QRU_CORNER)

  lassign $tree clock propagated buffers gates registers macros other unreached
  puts "clock_tree: [file tail $odb_file], clock $clock, propagated $propagated, $buffers buffers and inverters,\
$gates clock gates, $registers register and $macros macro clock pins, $other other loads, $unreached flops not reached"
  if {$spef_file eq ""} {
    puts "parasitics estimated from placement, arrivals late (max) with the constraints' derates, rising edge"
  } else {
    puts "parasitics read from [file tail $spef_file], arrivals late (max) with the constraints' derates, rising edge"
  }
  puts [format "%-6s %-10s %6s %9s %9s %9s %9s" corner sinks count min_ps mean_ps max_ps skew_ps]
  foreach row $rows {
    lassign $row corner kind count low mean high
    if {$count == 0} {
      puts [format "%-6s %-10s %6d %9s %9s %9s %9s" $corner $kind 0 - - - -]
    } else {
      puts [format "%-6s %-10s %6d %9.1f %9.1f %9.1f %9.1f" $corner $kind $count $low $mean $high [expr {$high - $low}]]
    }
  }
  foreach corner $corners {
    set means {}
    foreach row $rows {
      if {[lindex $row 0] eq $corner && [lindex $row 2] > 0} {
        dict set means [lindex $row 1] [lindex $row 4]
      }
    }
    if {[dict exists $means registers] && [dict exists $means macros]} {
      puts [format "%-6s macro mean minus register mean %+.1f ps" $corner \
        [expr {[dict get $means macros] - [dict get $means registers]}]]
    }
  }

  if {$propagated ne "yes"} {
    fail "clock $clock is not propagated by $sdc_file"
  }
  if {$buffers == 0} {
    fail "no clock buffers: the tree is not built"
  }
  puts "PASS clock_tree"
  exit 0
}

# =============================================================================
# Corner session
# =============================================================================

set corner $::env(QRU_CORNER)
set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT RVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# The memories have a typical view only
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

read_db $odb_file
set ::clock_tree_built 1
read_sdc $sdc_file
if {$spef_file eq ""} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $spef_file
}

# -----------------------------------------------------------------------------
# Clock network from the clock port
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set clocks [all_clocks]
if {[llength $clocks] != 1} {
  puts "FAIL clock_tree: [llength $clocks] clocks defined, one expected"
  exit 1
}
set clock [lindex $clocks 0]
set clock_name [get_name $clock]
set propagated [expr {[get_property $clock is_propagated] ? "yes" : "no"}]
set source [lindex [get_property $clock sources] 0]
set bterm [$block findBTerm [get_name $source]]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
  puts "FAIL clock_tree: clock source [get_name $source] is not a connected port"
  exit 1
}

set buffers 0
set gates 0
set other 0
set sinks(registers) {}
set sinks(macros) {}
array set seen {}
set queue [list [$bterm getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[info exists seen([$net getName])]} {
    continue
  }
  set seen([$net getName]) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$master isBlock]} {
      lappend sinks(macros) $pin_name
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      incr buffers
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    } elseif {[regexp {^ICG} $master_name]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        incr gates
        set output [$inst findITerm GCLK]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } else {
        incr other
      }
    } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks(registers) $pin_name
    } else {
      incr other
    }
  }
}

set flops 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} {
    incr flops
  }
}
set unreached [expr {$flops - [llength $sinks(registers)]}]
puts "TREE $clock_name $propagated $buffers $gates [llength $sinks(registers)] [llength $sinks(macros)] $other $unreached"

# -----------------------------------------------------------------------------
# Arrival at each sink
# -----------------------------------------------------------------------------

foreach kind {registers macros} {
  set count 0
  set total 0.0
  set low 1e30
  set high -1e30
  foreach name $sinks($kind) {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      puts "FAIL clock_tree: no timing pin $name"
      exit 1
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      puts "FAIL clock_tree: no clock arrival at $name ($arrival)"
      exit 1
    }
    incr count
    set total [expr {$total + $arrival}]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  if {$count == 0} {
    puts "ROW $corner $kind 0 0 0 0"
  } else {
    puts "ROW $corner $kind $count $low [expr {$total / $count}] $high"
  }
}
