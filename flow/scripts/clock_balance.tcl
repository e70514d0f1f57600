# ==============================================================================
# clock_balance.tcl  Clock gate branches balanced after the tree is built
# ==============================================================================

# The tree builder balances each clock gate's branch by delay buffers above
# the gate, from its own delay estimates. In run 012 the registers' mean
# clock arrival at SS then ranged from 376.9 ps (a gate with three buffer
# levels below it and no delay buffer) to 498.8 ps (two levels below, four
# delay buffers) over the 218 gates, and hold repair took 4,935 buffers.
#
# Each round measures, for every gate, the mean arrival of the registers it
# clocks against the mean of all registers. A gate earlier than the window
# gets one clock buffer on its clock pin, beside the gate. A gate later than
# the window whose clock pin hangs directly on a delay buffer is moved to
# that buffer's input, and a delay buffer left without load is removed.

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

proc mean_of {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [expr {$sum / [llength $values]}]
}

# Register clock arrivals at the slow corner, grouped by the nearest clock
# gate above each register ("free" for registers without one)
proc gate_arrivals {} {
  set groups [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set gate free
    while {$net ne "NULL"} {
      set driver [driver_inst $net]
      if {$driver eq "NULL"} break
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set gate [$driver getName]
        break
      }
      set net [input_net $driver]
    }
    dict lappend groups $gate [get_property $pin arrival_max_rise]
  }
  return $groups
}

proc balance_clock_gates {window rounds} {
  global clock_buffer
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set added 0
  set lifted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set groups [gate_arrivals]
    set all {}
    dict for {gate values} $groups { lappend all {*}$values }
    set target [mean_of $all]
    set early 0
    set late 0
    dict for {gate values} $groups {
      if {$gate eq "free"} continue
      set offset [expr {[mean_of $values] - $target}]
      set inst [$block findInst $gate]
      set clock_pin [$inst findITerm CLK]
      if {$offset < -$window} {
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $gate/CLK] \
          -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
          -buffer_name clock_balance_$added -net_name clock_balance_net_$added
        incr added
        incr early
      } elseif {$offset > $window} {
        set driver [driver_inst [$clock_pin getNet]]
        if {$driver eq "NULL" || ![string match delaybuf* [$driver getName]]} continue
        set upper [input_net $driver]
        $clock_pin disconnect
        $clock_pin connect $upper
        set below [output_net $driver]
        if {[llength [$below getITerms]] == 1} {
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $below
        }
        incr lifted
        incr late
      }
    }
    puts [format "clock_balance: round %d, register mean %.1f ps, %d gates early, %d late" \
      $round $target $early $late]
    if {$early + $late == 0} break
    estimate_parasitics -placement
  }
  puts "clock_balance: $added clock buffers added, $lifted gates moved above a delay buffer"
}
