# Gated branch balance

# The gates stand at the clock pin, and each gated branch is a smaller tree than the clk_s one, so
# it arrives early. Put a chain of buffers between each gate and its branch until the mean arrival
# of its registers matches that of the clk_s registers at the slow corner.
# Every timing update costs seconds here, so each pass treats all gates before measuring again.
source $::env(BITTERN_ROOT)/flow/common/clock_arrivals.tcl
set ::balance_cell $::env(BALANCE_BUFFER)
set ::balance_target $::env(BALANCE_TARGET)
set ::balance_corner slow
set block [ord::get_db_block]

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# With both corners loaded, the timer gives each gated clock one source latency for both
# corners, the average of the two. Correct each gate's branch by the slow corner's own
# latency at its output, the clk_s arrival at CLK plus the gate's CLK to GCLK delay.
proc source_error {gate} {
  set name [$gate getName]
  set clock_pin [get_pins "$name/CLK"]
  set gated_pin [get_pins "$name/GCLK"]
  set input [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
  set output [::clock_arrival::at_vertex [lindex [$gated_pin vertices] 0] rise]
  sta::redirect_string_begin
  report_dcalc -from $clock_pin -to $gated_pin -corner $::balance_corner -digits 4
  regexp {Delay = (\S+)} [sta::redirect_string_end] -> delay
  set own [expr {[sta::time_sta_ui [dict get $input $::balance_target $::balance_corner]] + $delay}]
  set shared [sta::time_sta_ui [dict get [lindex [dict values $output] 0] $::balance_corner]]
  return [expr {$own - $shared}]
}

# Mean arrival of each gate's registers, on the clock that the gate makes.
# Names are compared without backslashes, so that escaped and plain brackets match.
proc branch_arrivals {} {
  estimate_parasitics -placement
  set times {}
  dict for {clock pins} [clock_arrivals] {
    if {$clock eq $::balance_target} continue
    dict for {pin corners} $pins {
      dict set times [string map {\\ ""} $pin] [dict get $corners $::balance_corner]
    }
  }
  set found {}
  foreach gate $::gates {
    set values {}
    foreach pin [dict get $::gate_sinks $gate] {
      set key [string map {\\ ""} $pin]
      if {[dict exists $times $key]} {
        lappend values [dict get $times $key]
      }
    }
    if {![llength $values]} {
      error "no registers of [$gate getName] found on a gated clock"
    }
    dict set found $gate [expr {[mean $values] + [source_error $gate]}]
  }
  return $found
}

# Insert buffers between a gate and its branch, at the gate. The edit is made in the database,
# because the timer's name lookup misses the tree's escaped buffer names.
proc delay_gate {gate count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::balance_cell]
  set location [$gate getLocation]
  set index [lsearch $::gates $gate]
  for {set step 0} {$step < $count} {incr step} {
    set name clk_balance_${index}_[dict get $::stages $gate]
    set driven [[$gate findITerm GCLK] getNet]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach term [$driven getITerms] {
      if {[[$term getMTerm] getIoType] eq "INPUT"} {
        $term disconnect
        $term connect $net
      }
    }
    foreach term [$buffer getITerms] {
      switch [[$term getMTerm] getIoType] {
        INPUT { $term connect $driven }
        OUTPUT { $term connect $net }
      }
    }
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    dict incr ::stages $gate
  }
}

# Take the buffer next to the gate out of its chain
proc undelay_gate {gate count} {
  set block [ord::get_db_block]
  for {set step 0} {$step < $count && [dict get $::stages $gate] > 0} {incr step} {
    set driven [[$gate findITerm GCLK] getNet]
    set buffer ""
    foreach term [$driven getITerms] {
      if {[string match "clk_balance_*" [[$term getInst] getName]]} {
        set buffer [$term getInst]
      }
    }
    if {$buffer eq ""} break
    foreach term [$buffer getITerms] {
      if {[[$term getMTerm] getIoType] eq "OUTPUT"} {
        set net [$term getNet]
      }
    }
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getIoType] eq "INPUT"} {
        $term disconnect
        $term connect $driven
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    dict incr ::stages $gate -1
  }
}

# target from the clk_s registers
set arrivals [report_clock_arrivals "before the balance"]
set target_times {}
dict for {pin corners} [dict get $arrivals $::balance_target] {
  lappend target_times [dict get $corners $::balance_corner]
}
set target [mean $target_times]
puts [format "Balance: %s registers at %.3f ns mean, %s corner" $::balance_target $target $::balance_corner]

# gates by name, with the registers of each
set ::gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend ::gates $inst
  }
}
set ::gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $::gates]
set ::gate_sinks {}
set ::stages {}
foreach gate $::gates {
  dict set ::gate_sinks $gate [clock_net_sinks [[$gate findITerm GCLK] getNet]]
  dict set ::stages $gate 0
}
set before [branch_arrivals]

# Measure a stage at each early gate from the second buffer, since the first one also takes
# the gate's own weak drive off the branch's input wire
foreach gate $::gates {
  if {$target - [dict get $before $gate] > 0.05} {
    delay_gate $gate 1
  }
}
set first [branch_arrivals]
foreach gate $::gates {
  if {[dict get $::stages $gate]} {
    delay_gate $gate 1
  }
}
set arrival [branch_arrivals]
set steps {}
foreach gate $::gates {
  dict set steps $gate [expr {max(0.03, [dict get $arrival $gate] - [dict get $first $gate])}]
}

# then whole stages towards the target, adding or removing, until each gate is within half a stage
for {set pass 0} {$pass < 5} {incr pass} {
  set changed 0
  foreach gate $::gates {
    if {![dict get $::stages $gate]} continue
    set count [expr {int(round(($target - [dict get $arrival $gate]) / [dict get $steps $gate]))}]
    if {$count > 0} {
      delay_gate $gate $count
      incr changed
    } elseif {$count < 0} {
      undelay_gate $gate [expr {-$count}]
      incr changed
    }
  }
  if {!$changed} break
  set arrival [branch_arrivals]
}

set inserted 0
foreach gate $::gates {
  puts [format "Balance: %-28s %4d registers, %.3f -> %.3f ns, %2d buffers" [$gate getName] \
    [llength [dict get $::gate_sinks $gate]] [dict get $before $gate] [dict get $arrival $gate] [dict get $::stages $gate]]
  incr inserted [dict get $::stages $gate]
}
puts "Balance: $inserted buffers of $::balance_cell in front of [llength $::gates] gates"
puts [format "Balance: gated registers corrected by %.3f to %.3f ns for the shared source latency" \
  [tcl::mathfunc::min {*}[lmap gate $::gates {source_error $gate}]] [tcl::mathfunc::max {*}[lmap gate $::gates {source_error $gate}]]]

# legalize the chains
detailed_placement
estimate_parasitics -placement
report_clock_arrivals "after the balance"
