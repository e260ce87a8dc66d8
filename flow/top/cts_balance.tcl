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

# clk_q gate on a late net of the band's tree
# Fed from the end of the trunk, clk_q shared only 1.2 ns of path with the clk_s registers and then
# ran 2.7 ns apart from them, so the 5% derates alone put 0.27 ns between the two clocks (run C3).
# Hang the gate instead from the band's tree net near it whose arrival leaves room for the gate and
# its own tree, and let the gated branch balance add the rest.
proc pin_arrival {pin clock} {
  set corners [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $corners $clock $::delay_corner]]
}

set gates [lsearch -all -inline -exact [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_slgcp_1]
if {[llength $gates] != 1} {
  error "expected one clk_q gate in the top, found [llength $gates]"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set gate $inst
  }
}
$gate setPlacementStatus PLACED
set gate_name [$gate getName]

# arrivals wanted at the gate's clock pin, slow corner
sta::worst_slack_cmd max
set arrivals [clock_arrivals]
set clk_s_mean [mean [lmap {pin corners} [dict get $arrivals clk_s] {dict get $corners $::delay_corner}]]
set clk_q_mean [mean [lmap {pin corners} [dict get $arrivals clk_q] {dict get $corners $::delay_corner}]]
set subtree [expr {$clk_q_mean - [pin_arrival $gate_name/GCLK clk_q]}]
sta::redirect_string_begin
report_dcalc -from [get_pins $gate_name/CLK] -to [get_pins $gate_name/GCLK] -corner $::delay_corner -digits 4
regexp {Delay = (\S+)} [sta::redirect_string_end] -> gate_delay
set wanted [expr {$clk_s_mean - $gate_delay - $subtree}]
puts [format "Gate tap: clk_s registers %.3f ns, gate %.3f ns, clk_q tree %.3f ns, tap wanted at %.3f ns" \
  $clk_s_mean $gate_delay $subtree $wanted]

# candidate nets: band tree buffers near the gate that arrive no later than wanted, else the
# earliest within 1,000 um. In run S14 the clk_q tree under the gate came out at 1.814 ns and
# wanted its tap at 1.253 ns, before any band tree net within 1,000 um (the earliest that S13
# found near it arrived at 1.407 ns), and the stage stopped; the earliest net then leaves
# clk_q that much later than clk_s, which the flat check of clk_s to the divided clocks judges.
lassign [center $gate] gate_x gate_y
set best ""
set earliest ""
foreach reach {250 500 1000} {
  set pending [list [$block findNet clk_s_north]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getIoType] ne "INPUT"} continue
      set inst [$term getInst]
      if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
      set output [$inst findITerm X]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      lappend pending [$output getNet]
      lassign [center $inst] x y
      set distance [ord::dbu_to_microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
      if {$distance > $reach} continue
      set arrival [pin_arrival [$inst getName]/X clk_s]
      if {$arrival <= $wanted && ($best eq "" || $arrival > [lindex $best 0])} {
        set best [list $arrival [$output getNet] [$inst getName] $distance]
      }
      if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival [$output getNet] [$inst getName] $distance]
      }
    }
  }
  if {$best ne ""} break
}
if {$best eq "" && $earliest eq ""} {
  error "no band tree net within 1000 um of $gate_name"
}
if {$best eq ""} {
  set best $earliest
  puts [format "Gate tap: no band tree net within 1000 um arrives by %.3f ns; the earliest, at %.3f ns, is %.3f ns late" \
    $wanted [lindex $best 0] [expr {[lindex $best 0] - $wanted}]]
}
lassign $best tap_arrival tap_net tap_driver tap_distance
set old_net [[$gate findITerm CLK] getNet]
[$gate findITerm CLK] disconnect
[$gate findITerm CLK] connect $tap_net
puts [format "Gate tap: %s from %s (%s) at %.3f ns, %.0f um away, in place of %s" \
  $gate_name [$tap_net getName] $tap_driver $tap_arrival $tap_distance [$old_net getName]]

# take out the buffer that fed only the gate
set old_loads [lsearch -all -inline -not -exact [lmap term [$old_net getITerms] {[$term getMTerm] getIoType}] OUTPUT]
if {![llength $old_loads] && ![llength [$old_net getBTerms]]} {
  set old_driver [[$old_net getFirstOutput] getInst]
  puts "Gate tap: [$old_driver getName] drives nothing now and is removed"
  odb::dbInst_destroy $old_driver
  odb::dbNet_destroy $old_net
}
estimate_parasitics -placement
report_clock_arrivals "after the gate tap"

# gated branch, then repair
source $::env(BITTERN_ROOT)/flow/common/cts_repair.tcl

# hold cells in the reset tree
source $::env(BITTERN_ROOT)/flow/common/reset_holds.tcl
if {[remove_reset_holds]} {
  detailed_placement
  estimate_parasitics -placement
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
}
