# Top register branches against the partitions

# Each branch from the port gets a chain of buffers at its root until the mean arrival of its
# registers matches the latest branch at the slow corner. The partitions' registers count as their
# pin's arrival plus the partitions' own mean register arrival behind the pin.
source $::env(BITTERN_ROOT)/flow/common/clock_arrivals.tcl
source $::env(BITTERN_ROOT)/flow/top/clock_buffers.tcl
set ::delay_cell $::env(BALANCE_BUFFER)
set ::delay_corner slow
set block [ord::get_db_block]

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Slow-corner clk_s latency at each partition pin
proc part_pin_arrivals {} {
  sta::worst_slack_cmd max
  set times {}
  foreach name $::part_pins {
    set pin [get_pins $name]
    set corners [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict set times $name [sta::time_sta_ui [dict get $corners clk_s $::delay_corner]]
  }
  return $times
}

# Mean slow-corner arrival of each branch's clk_s registers, the partitions' counted as their pin
# arrival plus their own tree. Names are compared without backslashes, so that escaped and plain
# brackets match.
proc branch_arrivals {} {
  estimate_parasitics -placement
  set times {}
  dict for {pin corners} [dict get [clock_arrivals] clk_s] {
    dict set times [string map {\\ ""} $pin] [dict get $corners $::delay_corner]
  }
  set found {}
  dict set found parts [expr {[mean [dict values [part_pin_arrivals]]] + $::env(PART_CLOCK_MEAN)}]
  foreach branch {south north} {
    set values {}
    foreach pin [dict get $::branch_sinks $branch] {
      set key [string map {\\ ""} $pin]
      if {[dict exists $times $key]} {
        lappend values [dict get $times $key]
      }
    }
    if {![llength $values]} {
      error "no clk_s registers found behind $branch"
    }
    dict set found $branch [mean $values]
  }
  return $found
}

# Put a buffer in front of the branch root, next to it
proc delay_branch {branch} {
  set root [[ord::get_db_block] findInst clk_${branch}_root]
  set head [$root findITerm A]
  set input [$head getNet]
  lassign [center $root] x y
  set index [dict get $::stages $branch]
  set output [clock_buffer clk_${branch}_delay_$index $x $y $input $::delay_cell]
  $head disconnect
  $head connect $output
  dict incr ::stages $branch
}

# Take out the chain buffer that drives the branch root
proc undelay_branch {branch} {
  if {![dict get $::stages $branch]} {
    return
  }
  set block [ord::get_db_block]
  set head [[$block findInst clk_${branch}_root] findITerm A]
  set net [$head getNet]
  set buffer [[$net getFirstOutput] getInst]
  if {![string match "clk_${branch}_delay_*" [$buffer getName]]} {
    return
  }
  set input [[$buffer findITerm A] getNet]
  $head disconnect
  $head connect $input
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  dict incr ::stages $branch -1
}

# partition pins and register branches
set ::part_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::part_pins [$inst getName]/$::env(GATE_CLOCK_PIN)
  }
}
set ::branches {parts south north}
set ::branch_sinks {}
set ::stages {}
foreach branch $::branches {
  if {$branch ne "parts"} {
    set net [$block findNet clk_s_$branch]
    if {$net eq "NULL"} {
      error "no net clk_s_$branch, so the trunks were not built before the tree"
    }
    dict set ::branch_sinks $branch [clock_net_sinks $net]
  }
  dict set ::stages $branch 0
}
set before [branch_arrivals]
dict for {pin time} [part_pin_arrivals] {
  puts [format "Balance: %-12s %.3f ns, %s corner" $pin $time $::delay_corner]
}

# The latest branch sets the target, and usually that is the partitions' own tree
set target [tcl::mathfunc::max {*}[dict values $before]]
puts [format "Balance: target %.3f ns, partition tree %.3f ns behind its pin" $target $::env(PART_CLOCK_MEAN)]

# Measure a stage from the second buffer, since the first one also takes the root's load off the port
foreach branch $::branches {
  if {$target - [dict get $before $branch] > 0.05} {
    delay_branch $branch
  }
}
set first [branch_arrivals]
foreach branch $::branches {
  if {[dict get $::stages $branch]} {
    delay_branch $branch
  }
}
set arrival [branch_arrivals]
set steps {}
foreach branch $::branches {
  dict set steps $branch [expr {max(0.03, [dict get $arrival $branch] - [dict get $first $branch])}]
}

# then whole stages towards the target, until each branch is within half a stage
for {set pass 0} {$pass < 5} {incr pass} {
  set changed 0
  foreach branch $::branches {
    if {![dict get $::stages $branch]} continue
    set count [expr {int(round(($target - [dict get $arrival $branch]) / [dict get $steps $branch]))}]
    for {set step 0} {$step < abs($count)} {incr step} {
      if {$count > 0} {
        delay_branch $branch
      } else {
        undelay_branch $branch
      }
    }
    if {$count} {
      incr changed
    }
  }
  if {!$changed} break
  set arrival [branch_arrivals]
}
foreach branch $::branches {
  puts [format "Balance: %-5s %.3f -> %.3f ns, %2d buffers of %s" $branch \
    [dict get $before $branch] [dict get $arrival $branch] [dict get $::stages $branch] $::delay_cell]
}

# legalize the chains
detailed_placement
estimate_parasitics -placement
set pin_times [part_pin_arrivals]
puts [format "Balance: partition pins at %.3f to %.3f ns after legalizing" \
  [tcl::mathfunc::min {*}[dict values $pin_times]] [tcl::mathfunc::max {*}[dict values $pin_times]]]
report_clock_arrivals "after the branch balance"

# gated branch, then repair
source $::env(BITTERN_ROOT)/flow/common/cts_repair.tcl

# With both corners loaded, the timer gives clk_q at the fast corner the slow corner's delay up to
# its gate, about 0.9 ns late, and hold repair then put delay cells into the reset tree for removal
# at the clk_q registers. They cost the slow corner's recovery and the partitions' rst_n about 1.5 ns,
# while removal holds without them one corner at a time. Take out every hold cell whose loads are
# all reset pins.
proc reset_only {inst} {
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending inst]
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getIoType] ne "OUTPUT" || [$term getNet] eq "NULL"} continue
      foreach load [[$term getNet] getITerms] {
        if {[[$load getMTerm] getIoType] ne "INPUT"} continue
        set next [$load getInst]
        set master [$next getMaster]
        if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
          lappend pending $next
        } elseif {!([$master isBlock] && [[$load getMTerm] getName] eq "rst_n")
                  && [[$load getMTerm] getName] ne "RESET_B"} {
          return 0
        }
      }
    }
  }
  return 1
}

set reset_holds {}
foreach inst [$block getInsts] {
  if {[string match "hold*" [$inst getName]] && [reset_only $inst]} {
    lappend reset_holds [$inst getName]
  }
}
puts "Reset tree: [llength $reset_holds] hold cells removed ([join $reset_holds {, }])"
if {[llength $reset_holds]} {
  remove_buffers {*}$reset_holds
  detailed_placement
  estimate_parasitics -placement
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
}
