# =============================================================================
# clock_tree.tcl  Clock skew, insertion delay and slew at three corners
# =============================================================================
#
# Usage: QRU_ODB=DATABASE openroad -no_init -exit checks/clock_tree.tcl
# QRU_SDC selects other constraints (default: the functional mode's). Where
# QRU_SPEF names an existing file its parasitics are read, else they are
# estimated from placement. QRU_LOGS is the folder for the corner sessions'
# logs (default: build/checks/clock_tree).
# QRU_ESTIMATE=global_route estimates them from the database's global route
# instead of from placement. QRU_ARRIVALS=PREFIX writes every sink's
# arrival, location and clock net to PREFIX.CORNER (compared leaf by leaf by
# checks/clock_arrivals.py).

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set corners {SS TT FF}

# Limits, in ps: register skew at SS, port registers from the register mean
# at every corner (5% of the 889 ps period), clock pin slew at TT
set register_skew_limit 50.0
set port_skew_limit     44.45
set slew_limit          60.0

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
# corner is timed in a session of its own. The three run side by side, one
# thread each, and their results are collected here.
if {![info exists ::env(QRU_CORNER)]} {
  set log_dir [expr {[info exists ::env(QRU_LOGS)] ? $::env(QRU_LOGS) : "$root/build/checks/clock_tree"}]
  file mkdir $log_dir
  set sessions {}
  foreach corner $corners {
    set log $log_dir/$corner.log
    file delete $log $log.status
    lappend sessions "QRU_CORNER=$corner openroad -no_init -no_splash -exit -threads 1 $script > $log 2>&1;\
echo \$? > $log.status &"
  }
  exec sh -c "[join $sessions "\n"]\nwait"

  set rows {}
  set slews {}
  set tree {}
  foreach corner $corners {
    set log $log_dir/$corner.log
    set status [expr {[file exists $log.status] ? [string trim [read [open $log.status]]] : "none"}]
    set output [read [open $log]]
    if {$status ne "0"} {
      puts [join [lrange [split $output "\n"] end-15 end] "\n"]
      fail "the $corner session failed (exit $status, log $log)"
    }
    set found 0
    foreach line [split $output "\n"] {
      switch -- [lindex $line 0] {
        ROW   { lappend rows [lrange $line 1 end]; incr found }
        SLEW  { lappend slews [lrange $line 1 end] }
        TREE  { if {$tree eq ""} { set tree [lrange $line 1 end] } }
        default {
          if {[regexp {^(FAIL|WARNING|NOTE) } $line]} { puts $line }
        }
      }
    }
    if {$found < 2} {
      fail "no result from the $corner session (log $log)"
    }
  }

  lassign $tree clock propagated buffers gates registers macros other unreached
  puts "clock_tree: [file tail $odb_file], clock $clock, propagated $propagated, $buffers buffers and inverters,\
$gates clock gates, $registers register and $macros macro clock pins, $other other loads, $unreached flops not reached"
  if {$spef_file eq ""} {
    puts "parasitics estimated from placement, arrivals late (max) with the constraints' derates, rising edge"
  } else {
    puts "parasitics read from [file tail $spef_file], arrivals late (max) with the constraints' derates, rising edge"
  }
  puts "port registers: registers on a timing path from or to a port on that edge; offset: farthest from the register mean"
  puts ""
  puts [format "%-6s %-14s %6s %9s %9s %9s %9s %10s" corner sinks count min_ps mean_ps max_ps skew_ps offset_ps]
  set failures {}
  foreach row $rows {
    lassign $row corner kind count low mean high offset
    if {$count == 0} {
      puts [format "%-6s %-14s %6d %9s %9s %9s %9s %10s" $corner $kind 0 - - - - -]
      continue
    }
    set skew [expr {$high - $low}]
    puts [format "%-6s %-14s %6d %9.1f %9.1f %9.1f %9.1f %+10.1f" $corner $kind $count $low $mean $high $skew $offset]
    if {$kind eq "registers" && $corner eq "SS" && $skew > $register_skew_limit} {
      lappend failures [format "register skew %.1f ps at SS, limit %.1f ps" $skew $register_skew_limit]
    }
    if {$kind eq "port_registers" && abs($offset) > $port_skew_limit} {
      lappend failures [format "port register %.1f ps from the register mean at %s, limit %.2f ps" \
        $offset $corner $port_skew_limit]
    }
  }

  puts ""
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

  puts ""
  puts [format "%-6s %14s %8s  %s" corner worst_slew_ps over worst_pin]
  foreach entry $slews {
    lassign $entry corner worst over pin
    puts [format "%-6s %14.1f %8d  %s" $corner $worst $over $pin]
    if {$corner eq "TT" && $worst > $slew_limit} {
      lappend failures [format "clock slew %.1f ps at TT on %s, %d clock pins over %.0f ps" $worst $pin $over $slew_limit]
    }
  }

  if {$propagated ne "yes"} {
    lappend failures "clock $clock is not propagated by $sdc_file"
  }
  if {$buffers == 0} {
    lappend failures "no clock buffers: the tree is not built"
  }
  if {[llength $failures]} {
    foreach failure $failures {
      puts "FAIL clock_tree: $failure"
    }
    exit 1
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
  if {[info exists ::env(QRU_ESTIMATE)] && $::env(QRU_ESTIMATE) eq "global_route"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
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
set other 0
set sinks(registers) {}
set sinks(macros) {}
set sinks(gates) {}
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
        lappend sinks(gates) $pin_name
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
puts "TREE $clock_name $propagated $buffers [llength $sinks(gates)] [llength $sinks(registers)]\
[llength $sinks(macros)] $other $unreached"

# -----------------------------------------------------------------------------
# Port registers by edge
# -----------------------------------------------------------------------------

# A port's edge is the side of the die that its pin is placed on. The
# registers are those on a timing path from an input or to an output,
# through enabled arcs, so that scan paths count in shift only.
set die [$block getDieArea]
foreach name $sinks(registers) {
  set register_pin([lindex [split $name /] 0]) $name
}
foreach edge {west east south north} {
  set sinks(${edge}_ports) {}
}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] eq [get_name $source]} {
    continue
  }
  set port_bterm [$block findBTerm [get_full_name $port]]
  set box [$port_bterm getBBox]
  set sides [list \
    west  [expr {[$box xMin] - [$die xMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $sides] 0]
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
  }
  foreach pin $pins {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || $db_pin eq ""} {
      continue
    }
    set inst_name [[$db_pin getInst] getName]
    if {[info exists register_pin($inst_name)]} {
      lappend sinks(${edge}_ports) $register_pin($inst_name)
    }
  }
}
set sinks(port_registers) {}
foreach edge {west east south north} {
  set sinks(${edge}_ports) [lsort -unique $sinks(${edge}_ports)]
  lappend sinks(port_registers) {*}$sinks(${edge}_ports)
}
set sinks(port_registers) [lsort -unique $sinks(port_registers)]

# -----------------------------------------------------------------------------
# Arrival and slew at each sink
# -----------------------------------------------------------------------------

foreach kind {registers macros gates} {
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
    set arrivals($name) $arrival
    set slews($name) [get_property $pin slew_max]
  }
}

proc mean_arrival {names} {
  set total 0.0
  foreach name $names {
    set total [expr {$total + $::arrivals($name)}]
  }
  return [expr {$total / [llength $names]}]
}

if {[info exists ::env(QRU_ARRIVALS)]} {
  set channel [open $::env(QRU_ARRIVALS).$corner w]
  foreach kind {registers macros gates} {
    foreach name $sinks($kind) {
      set inst [$block findInst [join [lrange [split $name /] 0 end-1] /]]
      set net [[$inst findITerm [lindex [split $name /] end]] getNet]
      puts $channel [join [list $kind $name $arrivals($name) {*}[$inst getLocation] [$net getName]] \t]
    }
  }
  close $channel
}

set register_mean [mean_arrival $sinks(registers)]
foreach kind {registers macros gates west_ports east_ports south_ports north_ports port_registers} {
  if {[llength $sinks($kind)] == 0} {
    puts "ROW $corner $kind 0 0 0 0 0"
    continue
  }
  set low 1e30
  set high -1e30
  set offset 0.0
  foreach name $sinks($kind) {
    set arrival $arrivals($name)
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    if {abs($arrival - $register_mean) > abs($offset)} {
      set offset [expr {$arrival - $register_mean}]
    }
  }
  puts "ROW $corner $kind [llength $sinks($kind)] $low [mean_arrival $sinks($kind)] $high $offset"
}

set worst 0.0
set worst_pin -
set over 0
foreach name [concat $sinks(registers) $sinks(macros) $sinks(gates)] {
  if {$slews($name) > $worst} {
    set worst $slews($name)
    set worst_pin $name
  }
  if {$slews($name) > $slew_limit} {
    incr over
  }
}
puts "SLEW $corner $worst $over $worst_pin"
