# Divided clocks at the SRAMs and dividers, flat

set corner $::env(RISK_CORNER)
set out_dir $::env(RISK_OUT)
set limit $::env(RISK_SKEW_LIMIT)
set srams_expected $::env(RISK_SRAMS)
set dividers_expected $::env(RISK_DIVIDERS)
set parts {u_part0 u_part1 u_part2 u_part3}
set sram_cell RM_IHPSG13_1P_512x32_c2_bm_bist

file mkdir $out_dir
set report [open [file join $out_dir divided_${corner}.rpt] w]
set tag risk_divided
set closing "RESULT $corner divided clocks FAIL, incomplete"
source [file join [file dirname [info script]] risk_common.tcl]

say "risk_divided: clk_h at the SRAMs and dividers against clk_s, flat, at $corner"

# check every input first
set libraries $::env(RISK_LIBERTY)
set top_netlist $::env(RISK_TOP_NETLIST)
set part_netlist $::env(RISK_PART_NETLIST)
set top_spef $::env(RISK_TOP_SPEF)
set part_spef $::env(RISK_PART_SPEF)
set sdc $::env(RISK_TOP_SDC)
check_inputs [concat $libraries [list $top_netlist $part_netlist $top_spef $part_spef $sdc]]

# read the corner's cells
foreach library $libraries {
  read_liberty $library
}

# link one partition netlist into all four instances
read_verilog $part_netlist
read_verilog $top_netlist
if {[catch {link_design bittern_top} message]} {
  stop "link failed: $message"
}
foreach part $parts {
  set cell [get_cells -quiet $part]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
    stop "instance $part is missing or not linked to the bittern_part netlist"
  }
  if {![llength [get_cells -quiet $part/*]]} {
    stop "instance $part holds no cells, so a stub of bittern_part was linked"
  }
}
say "risk_divided: linked, [llength [get_cells -hierarchical -filter "is_hierarchical == 0" *]] leaf cells"

# Read the top SPEF first, then each partition's under its instance: a read with -path adds the
# partition side of a boundary net to the top net, and the other order would drop it
if {[catch {read_spef $top_spef} message]} {
  stop "can't read $top_spef: $message"
}
foreach part $parts {
  if {[catch {read_spef -path $part $part_spef} message]} {
    stop "can't read $part_spef for $part: $message"
  }
}

check_annotation

# read the constraints on the built tree
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  stop "can't read $sdc: $message"
}
set_propagated_clock [all_clocks]
foreach name {clk_s clk_h} {
  if {![llength [get_clocks -quiet $name]]} {
    stop "clock $name is not defined"
  }
}
say "risk_divided: constraints read from $sdc"

# Collect early and late arrivals at every register clock pin, with the flat report's filter:
# it takes all_registers and leaves out a pin without an active clock edge
sta::worst_slack_cmd max
set arrivals {}
set clock_pin_of {}
set in_flat {}
set in_registers {}
foreach pin [sta::all_registers -clock_pins] {
  set name [get_full_name $pin]
  set pin_at($name) $pin
  dict set in_registers $name 1
  dict set clock_pin_of [get_full_name [$pin instance]] $name
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge ne ""} {
    dict set in_flat $name 1
  } else {
    set edge rise
  }
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
      set clock [lindex $key 0]
      set time [sta::time_sta_ui $time]
      if {[dict exists $arrivals $clock $name $side]} {
        set time [tcl::mathfunc::$side $time [dict get $arrivals $clock $name $side]]
      }
      dict set arrivals $clock $name $side $time
    }
  }
}
foreach name {clk_s clk_h} {
  if {![dict exists $arrivals $name]} {
    stop "clock $name has no propagated arrival at any register"
  }
}
say "risk_divided: arrivals at [dict size $in_registers] register clock pins, clk_s [dict size [dict get $arrivals clk_s]], clk_h [dict size [dict get $arrivals clk_h]]"

# Clock path of a register up to the port, as pin names; a pin with several arcs in takes the one
# that carries a clock
proc clock_parent {vertex} {
  global parent_of
  set name [get_full_name [$vertex pin]]
  if {[info exists parent_of($name)]} {
    return $parent_of($name)
  }
  set found ""
  set edges [$vertex in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {wire combinational rising_edge falling_edge}} continue
    set from [$edge from]
    if {$found eq "" && [dict size [::clock_arrival::edges $from rise max]]} {
      set found $from
    }
  }
  $edges finish
  set parent_of($name) $found
  return $found
}

proc clock_path {pin_name} {
  global path_of pin_at
  if {![info exists path_of($pin_name)]} {
    set pins {}
    set vertex [lindex [$pin_at($pin_name) vertices] 0]
    while {$vertex ne ""} {
      set name [get_full_name [$vertex pin]]
      set pin_at($name) [$vertex pin]
      lappend pins $name
      set vertex [clock_parent $vertex]
    }
    set path_of($pin_name) $pins
  }
  return $path_of($pin_name)
}

# Credit of the shared clock path, the late less the early arrival at the last shared pin, as
# common-path pessimism removal gives it
proc shared_credit {launch capture} {
  global credit_at pin_at
  set other [clock_path $capture]
  foreach pin [clock_path $launch] {
    if {[lsearch -exact $other $pin] < 0} continue
    if {![info exists credit_at($pin)]} {
      set credit 0.0
      if {![$pin_at($pin) is_top_level_port]} {
        set vertex [lindex [$pin_at($pin) vertices] 0]
        set late [dict values [::clock_arrival::edges $vertex rise max]]
        set early [dict values [::clock_arrival::edges $vertex rise min]]
        if {[llength $late] && [llength $early]} {
          set credit [sta::time_sta_ui [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]]
        }
      }
      set credit_at($pin) $credit
    }
    return [list $credit_at($pin) $pin]
  }
  return [list 0.0 ""]
}

# Skew of a pair, launch less capture arrival: setup pairs the late launch with the early capture,
# hold the reverse, less the shared credit. Returns {skew check credit}.
proc pair_skew {launch launch_clock capture capture_clock} {
  global arrivals
  lassign [shared_credit $launch $capture] credit
  set worst ""
  foreach {side other check} {max min setup min max hold} {
    set difference [expr {[dict get $arrivals $launch_clock $launch $side] - [dict get $arrivals $capture_clock $capture $other]}]
    set difference [expr {$difference >= 0 ? max(0.0, $difference - $credit) : min(0.0, $difference + $credit)}]
    if {$worst eq "" || abs($difference) > abs([lindex $worst 0])} {
      set worst [list $difference $check $credit]
    }
  }
  return $worst
}

# Clock pin of a register or SRAM instance, and its input and output pins. An SRAM's Liberty may
# not mark A_CLK as a register clock, so it is taken by name.
proc register_pins {instance} {
  set clock ""
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $instance] {
    set direction [get_property $pin direction]
    if {[get_property $pin is_register_clock] || [string match */A_CLK [get_full_name $pin]]} {
      set clock $pin
    } elseif {$direction eq "input"} {
      lappend inputs $pin
    } elseif {$direction eq "output"} {
      lappend outputs $pin
    }
  }
  return [list $clock $inputs $outputs]
}

# Every clk_s register that exchanges data with a clk_h register or SRAM, both ways, once for each
# register and direction. Returns {partner launch capture_pin skew check credit}, where launch is the
# launching instance and capture_pin the pin the data enters by.
proc partners {target_clock inputs outputs} {
  global arrivals clock_pin_of
  set found {}
  set clocked_s [dict get $arrivals clk_s]
  set target [regsub {/[^/]+$} $target_clock {}]
  foreach pin $inputs {
    foreach start [get_fanin -to $pin -flat -startpoints_only] {
      set name [get_full_name $start]
      if {![dict exists $clocked_s $name] || [dict exists $found "$name in"]} continue
      lassign [pair_skew $name clk_s $target_clock clk_h] skew check credit
      dict set found "$name in" [list $name [regsub {/[^/]+$} $name {}] [get_full_name $pin] $skew $check $credit]
    }
  }
  foreach pin $outputs {
    foreach end [get_fanout -from $pin -flat -endpoints_only] {
      if {[$end is_top_level_port]} continue
      set instance [get_full_name [$end instance]]
      if {![dict exists $clock_pin_of $instance]} continue
      set name [dict get $clock_pin_of $instance]
      if {![dict exists $clocked_s $name] || [dict exists $found "$name out"]} continue
      lassign [pair_skew $target_clock clk_h $name clk_s] skew check credit
      dict set found "$name out" [list $name $target [get_full_name $end] $skew $check $credit]
    }
  }
  return [dict values $found]
}

# a pair as launch -> capture pin, without the partition's prefix
proc pair_text {pair} {
  lassign $pair partner launch capture skew check credit
  regsub {^u_part\d+/} $launch {} launch
  regsub {^u_part\d+/} $capture {} capture
  return [format "%s -> %s (%s, credit %.3f)" $launch $capture $check $credit]
}

# worst of a list of pairs by the size of the skew
proc worst_pair {pairs} {
  set worst ""
  foreach pair $pairs {
    if {$worst eq "" || abs([lindex $pair 3]) > abs([lindex $worst 3])} {
      set worst $pair
    }
  }
  return $worst
}

# count the pairs of a group and those over the limit
set counted [dict create sram {0 0} divider {0 0}]
proc count_pairs {group pairs} {
  global counted limit
  lassign [dict get $counted $group] all over
  foreach pair $pairs {
    incr all
    if {abs([lindex $pair 3]) > $limit} {
      incr over
    }
  }
  dict set counted $group [list $all $over]
}

proc middle {clock pin} {
  global arrivals
  return [expr {([dict get $arrivals $clock $pin min] + [dict get $arrivals $clock $pin max]) / 2.0}]
}

# find the SRAMs
set srams [get_cells -quiet -hierarchical -filter "ref_name == $sram_cell"]
say "risk_divided: [llength $srams] SRAMs, $srams_expected expected"
if {[llength $srams] != $srams_expected} {
  stop "[llength $srams] SRAMs in the flat netlist, $srams_expected expected"
}

# check the SRAM clock pins against all_registers and the flat report's table
say ""
say "SRAM clock pins: clk_h arrival (ns from the clk_s port), and the clk_s registers that exchange data with them"
say [format "  %-42s %-4s %-4s %6s %6s %6s %5s %7s %7s %7s  %s" SRAM regs flat early late middle pairs "setup" "hold" skew \
  "worst pair: launch -> capture pin"]
set sram_pairs {}
set sram_registers 0
set sram_flat 0
foreach cell $srams {
  set sram_at([get_full_name $cell]) $cell
}
foreach sram [lsort -dictionary [array names sram_at]] {
  lassign [register_pins $sram_at($sram)] clock inputs outputs
  if {$clock eq ""} {
    stop "no clock pin on $sram"
  }
  set clock_name [get_full_name $clock]
  set pin_at($clock_name) $clock
  set registered [dict exists $in_registers $clock_name]
  set flat [dict exists $in_flat $clock_name]
  incr sram_registers $registered
  incr sram_flat $flat
  if {![dict exists $arrivals clk_h $clock_name]} {
    # an SRAM left out of all_registers gets its arrival here
    set vertex [lindex [$clock vertices] 0]
    foreach side {min max} {
      set times [dict values [::clock_arrival::edges $vertex rise $side]]
      if {![llength $times]} {
        stop "no clk_h arrival at $clock_name"
      }
      dict set arrivals clk_h $clock_name $side [sta::time_sta_ui [tcl::mathfunc::$side {*}$times]]
    }
  }

  # timed slack from clk_s into the SRAM
  set slacks {}
  foreach side {max min} {
    set end [lindex [find_timing_paths -from [get_clocks clk_s] -to $inputs -path_delay $side] 0]
    lappend slacks [expr {$end eq "" ? "-" : [format %.3f [sta::time_sta_ui [$end slack]]]}]
  }

  set pairs [partners $clock_name $inputs $outputs]
  if {![llength $pairs]} {
    stop "$sram exchanges data with no clk_s register"
  }
  count_pairs sram $pairs
  set worst [worst_pair $pairs]
  lappend sram_pairs $worst
  say [format "  %-42s %-4s %-4s %6.3f %6.3f %6.3f %5d %7s %7s %+7.3f  %s" $sram \
    [expr {$registered ? "yes" : "no"}] [expr {$flat ? "yes" : "no"}] [dict get $arrivals clk_h $clock_name min] \
    [dict get $arrivals clk_h $clock_name max] [middle clk_h $clock_name] [llength $pairs] {*}$slacks \
    [lindex $worst 3] [pair_text $worst]]
}
say "  regs: in all_registers -clock_pins; flat: in the flat report's arrival table (all_registers with an active edge)"
say "  setup, hold: worst timed slack from clk_s into the SRAM; skew: worst pair, launch less capture arrival after the"
say "  credit of the shared clock path, setup pairing the late launch with the early capture and hold the reverse"
set flat_h 0
dict for {pin times} [dict get $arrivals clk_h] {
  incr flat_h [dict exists $in_flat $pin]
}
say "risk_divided: $sram_registers of [llength $srams] SRAM clock pins in all_registers, $sram_flat in the flat report's table"
say "risk_divided: the flat report's clk_h row counts $flat_h register pins, the $sram_flat SRAM clock pins among them"

# group the divider registers by divider
set dividers {}
dict for {pin times} [dict get $arrivals clk_h] {
  if {[regexp {^(u_part\d+)/(\S*g_divider\[\d+\]\.u_divider)/} $pin -> part divider]} {
    dict lappend dividers "$part/$divider" $pin
  }
}
say ""
say "risk_divided: [dict size $dividers] dividers, $dividers_expected expected"
if {[dict size $dividers] != $dividers_expected} {
  stop "[dict size $dividers] dividers on clk_h, $dividers_expected expected"
}

say ""
say "Divider registers: clk_h arrival (ns, middle of early and late), and their clk_s partners"
say [format "  %-42s %4s %6s %6s %6s %5s %7s  %s" divider regs first mean last pairs skew \
  "worst pair: launch -> capture pin"]
set divider_pairs {}
foreach divider [lsort -dictionary [dict keys $dividers]] {
  set pins [dict get $dividers $divider]
  set times [lmap pin $pins {middle clk_h $pin}]
  set pairs {}
  foreach pin $pins {
    set instance [$pin_at($pin) instance]
    lassign [register_pins $instance] clock inputs outputs
    lappend pairs {*}[partners $pin $inputs $outputs]
  }
  if {![llength $pairs]} {
    stop "$divider exchanges data with no clk_s register"
  }
  count_pairs divider $pairs
  set worst [worst_pair $pairs]
  lappend divider_pairs $worst
  say [format "  %-42s %4d %6.3f %6.3f %6.3f %5d %+7.3f  %s" $divider [llength $pins] \
    [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::max {*}$times] [llength $pairs] [lindex $worst 3] [pair_text $worst]]
}

# clk_s partners' arrivals, for scale
say ""
say "clk_s arrivals by partition (ns, middle of early and late)"
foreach part $parts {
  set times {}
  dict for {pin side} [dict get $arrivals clk_s] {
    if {[string match $part/* $pin]} {
      lappend times [middle clk_s $pin]
    }
  }
  if {![llength $times]} {
    stop "no clk_s register in $part"
  }
  say [format "  %-8s %5d registers %6.3f to %6.3f, mean %6.3f" $part [llength $times] [tcl::mathfunc::min {*}$times] \
    [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# judge each group against the limit
say ""
set failed 0
foreach {group label entries} [list sram "SRAM pairs" $sram_pairs divider "divider pairs" $divider_pairs] {
  lassign [dict get $counted $group] all over
  set worst [worst_pair $entries]
  set verdict [expr {$over ? "FAIL" : "PASS"}]
  if {$over} {
    set failed 1
  }
  say [format "RESULT %-16s %-14s %5d pairs, %d over, worst %.3f ns  limit <= %.3f  %s" $corner $label $all $over \
    [expr {abs([lindex $worst 3])}] $limit $verdict]
  say "       worst $label: [lindex $worst 1] -> [lindex $worst 2] ([lindex $worst 4])"
}
say "RESULT $corner divided clocks [expr {$failed ? "FAIL" : "PASS"}]"
close $report
exit $failed
