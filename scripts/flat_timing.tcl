# Flat timing of the top and its partitions

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out_dir $::env(FLAT_OUT)
set root $::env(FLAT_ROOT)
set no_spef [expr {[info exists ::env(FLAT_NO_SPEF)] && $::env(FLAT_NO_SPEF) eq "1"}]
set parts {u_part0 u_part1 u_part2 u_part3}

file mkdir $out_dir
set report_name [file join $out_dir ${corner}_${mode}.rpt]
set report [open $report_name w]

# Print to the log and the report. Without SPEF every line is marked,
# because no figure then holds a wire delay.
proc say {text} {
  global report no_spef
  foreach line [split $text "\n"] {
    if {$no_spef} {
      set line "NO SPEF, WIRES NOT TIMED | $line"
    }
    puts $line
    puts $report $line
  }
  flush $report
}

# stop on a missing or broken input
proc stop {text} {
  global report corner mode
  say "ERROR $text"
  say "RESULT $corner $mode input FAIL ($text)"
  close $report
  exit 2
}

# print a limit's verdict
set failed 0
proc judge {name value limit compare} {
  global corner mode failed
  if {$value eq ""} {
    set verdict FAIL
    set value "none"
  } elseif {($compare eq "max" && $value <= $limit) || ($compare eq "min" && $value >= $limit)} {
    set verdict PASS
  } else {
    set verdict FAIL
  }
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  set sign [expr {$compare eq "max" ? "<=" : ">="}]
  say [format "RESULT %-16s %-5s %-34s %9s ns  limit %s %6.3f  %s" $corner $mode $name $value $sign $limit $verdict]
}

say "Flat timing: $mode mode at $corner"
if {$no_spef} {
  say "Run without SPEF on request: cell delays only, no wire delay or wire load. Not a sign-off result."
}

# pick the corner's Liberty
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram RM_IHPSG13_1P_512x32_c2_bm_bist
switch $corner {
  slow_1p08V_125C {
    set libraries [list $platform_lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_lib/${sram}_slow_1p08V_125C.lib]
  }
  fast_1p32V_m40C {
    # The SRAM has no -40 C view, so its -55 C view stands in
    set libraries [list $platform_lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_lib/${sram}_fast_1p32V_m55C.lib]
  }
  default {
    stop "unknown corner $corner"
  }
}

# check every input first
set top_netlist $::env(FLAT_TOP_NETLIST)
set part_netlist $::env(FLAT_PART_NETLIST)
set sdc [file join $root sdc bittern_top_${mode}.sdc]
set inputs [concat $libraries [list $top_netlist $part_netlist $sdc]]
if {!$no_spef} {
  set top_spef $::env(FLAT_TOP_SPEF)
  set part_spef $::env(FLAT_PART_SPEF)
  lappend inputs $top_spef $part_spef
}
foreach input $inputs {
  if {![file readable $input] || [file size $input] == 0} {
    stop "missing or empty input $input"
  }
  say "input $input"
}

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
  if {[llength $cell] != 1} {
    stop "instance $part is missing from the top netlist"
  }
  if {[get_property $cell ref_name] ne "bittern_part" || ![get_property $cell is_hierarchical]} {
    stop "instance $part is not linked to the bittern_part netlist"
  }
  set count [llength [get_cells -quiet $part/*]]
  if {$count == 0} {
    stop "instance $part holds no cells, so a stub of bittern_part was linked"
  }
  say "instance $part: $count cells"
}

# find black boxes left by the link
set leaves [get_cells -hierarchical -filter "is_hierarchical == 0" *]
set masters {}
foreach leaf $leaves {
  dict set masters [get_property $leaf ref_name] 1
}
set unlinked {}
foreach master [dict keys $masters] {
  if {![llength [get_lib_cells -quiet */$master]]} {
    lappend unlinked $master
  }
}
if {[llength $unlinked]} {
  stop "cells without Liberty, left as black boxes: [lrange $unlinked 0 9]"
}
say "linked [llength $leaves] leaf cells of [dict size $masters] kinds"

# Resolve a driver named by report_parasitic_annotation, a leaf pin or a top port
proc find_driver {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
      return ""
    }
    set pin [sta::get_port_pin $port]
  }
  return $pin
}

# count the leaf pins and output ports that a driver loads
proc load_count {pin} {
  set count 0
  set others [$pin connected_pin_iterator]
  while {[$others has_next]} {
    set other [$others next]
    if {$other ne $pin && [$other is_load] && ![$other is_hierarchical]} {
      incr count
    }
  }
  $others finish
  return $count
}

# The top SPEF must be read first. A read without -path replaces the whole
# network of each top net, while a read with -path adds the partition side of
# a boundary net to the network the top net already holds. The other order
# drops the partition side of every boundary net.
if {!$no_spef} {
  if {[catch {read_spef $top_spef} message]} {
    stop "can't read $top_spef: $message"
  }
  foreach part $parts {
    if {[catch {read_spef -path $part $part_spef} message]} {
      stop "can't read $part_spef for $part: $message"
    }
  }

  # split the annotation report into its two lists
  sta::with_output_to_variable annotation_text {report_parasitic_annotation -report_unannotated}
  set section ""
  set counts {}
  set names {unannotated {} partial {}}
  foreach line [split $annotation_text "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
      set section [expr {$kind eq "unannotated" ? "unannotated" : "partial"}]
      dict set counts $section $count
    } elseif {$section ne "" && [regexp {^ (\S.*)$} $line -> name]} {
      dict lappend names $section $name
    }
  }
  foreach section {unannotated partial} {
    if {![dict exists $counts $section]
        || [llength [dict get $names $section]] != [dict get $counts $section]} {
      stop "can't read the parasitic annotation report"
    }
  }

  # A driver with no load has no routed wire, so neither SPEF holds a network
  # for it and nothing on it is timed. These are the CTS dummy loads, whose
  # outputs are left open, and any driver whose net reaches no pin. They are
  # exempt and counted by name class. Every other unannotated driver fails.
  set exempt {}
  set missing {}
  foreach name [dict get $names unannotated] {
    set pin [find_driver $name]
    if {$pin eq ""} {
      lappend missing "$name (not found in the netlist)"
      continue
    }
    if {[load_count $pin] > 0} {
      lappend missing $name
      continue
    }
    if {[$pin is_top_level_port]} {
      set kind "input port without load"
    } elseif {[$pin net] eq "NULL"} {
      set kind "output not connected"
    } else {
      set kind "net without load"
    }
    set plain [string map {\\ {}} $name]
    dict lappend exempt [list $kind [regsub -all {[0-9]+} $plain "*"]] $plain
  }
  set partial [dict get $names partial]

  say "unannotated drivers: [dict get $counts unannotated], partially unannotated drivers: [llength $partial]"
  set total 0
  if {[dict size $exempt]} {
    say "Drivers without a load, exempt"
    say [format "  %6s  %-24s %s" count kind "name class"]
    foreach key [lsort [dict keys $exempt]] {
      lassign $key kind class
      set members [dict get $exempt $key]
      set line [format "  %6d  %-24s %s" [llength $members] $kind $class]
      if {[llength $members] <= 3} {
        append line "  ([join $members {, }])"
      }
      say $line
      incr total [llength $members]
    }
  }
  foreach name [lrange $missing 0 19] {
    say "  no parasitics: [string map {\\ {}} $name]"
  }
  foreach name [lrange $partial 0 19] {
    say "  loads without parasitics: [string map {\\ {}} $name]"
  }
  if {[llength $missing] || [llength $partial]} {
    stop "[llength $missing] drivers with loads have no parasitics, [llength $partial] drivers have loads without parasitics"
  }
  say "parasitics annotated on every driver with a load, $total drivers without a load exempt"
}

# The port budgets follow the built tree, so the SDC comes after the parasitics
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# check that each clock reaches registers
set expected [expr {$mode eq "func" ? {clk_s clk_h clk_q pclk} : {clk_s pclk}}]
foreach name $expected {
  set clock [get_clocks -quiet $name]
  if {![llength $clock]} {
    stop "clock $name is not defined"
  }
  set count [llength [all_registers -clock $clock]]
  if {$count == 0} {
    stop "clock $name reaches no register"
  }
  say [format "clock %-6s %6d registers" $name $count]
}

# report worst slack by path group
say ""
say "Worst slack by path group (ns)"
say [format "  %-14s %9s %9s %9s %9s" group setup failing hold failing]
set worst_setup ""
set worst_hold ""
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} continue
  set row [list $group]
  foreach side {max min} {
    set ends [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      lappend row - -
      continue
    }
    set slack [get_property [lindex $ends 0] slack]
    set failing [llength [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0.0]]
    lappend row [format %.3f $slack] $failing
    if {$side eq "max" && ($worst_setup eq "" || $slack < $worst_setup)} {
      set worst_setup $slack
    }
    if {$side eq "min" && ($worst_hold eq "" || $slack < $worst_hold)} {
      set worst_hold $slack
    }
  }
  say [format "  %-14s %9s %9s %9s %9s" {*}$row]
}

# report the ten worst paths
foreach side {max min} {
  set kind [expr {$side eq "max" ? "setup" : "hold"}]
  set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  set ends [lrange [lsort -real -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends] 0 9]
  say ""
  say "Ten worst $kind paths"
  say [format "  %8s  %-7s %-7s %s" slack launch capture "startpoint -> endpoint"]
  foreach end $ends {
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    say [format "  %8.3f  %-7s %-7s %s -> %s" [get_property $end slack] \
      [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  if {[llength $ends]} {
    sta::with_output_to_variable detail [list report_checks -path_delay $side -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3]
    say $detail
  }
}

# The adc_gain outputs miss their functional budget from the clk_s pin, a miss that stands in
# signoff/pending. Judge setup over every other endpoint, and print the adc_gain figure beside it.
set gain_ports [get_ports -quiet adc_gain*]
if {$mode eq "func" && [llength $gain_ports]} {
  set gain_ends [find_timing_paths -to $gain_ports -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $gain_ends]} {
    stop "no setup path to the adc_gain ports"
  }
  set gain_slack [get_property [lindex $gain_ends 0] slack]
  set worst_setup ""
  foreach end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack] {
    if {![string match adc_gain* [get_full_name [get_property $end endpoint]]]} {
      set worst_setup [get_property $end slack]
      break
    }
  }
  say ""
  say [format "RESULT %-16s %-5s %-34s %9.3f ns  limit >= %6.3f  %s" $corner $mode "adc_gain setup from the clk_s pin" \
    $gain_slack 0.0 [expr {$gain_slack >= 0.0 ? "PASS" : "MISS, listed in signoff/pending"}]]
  set setup_name "setup slack, adc_gain aside"
} else {
  set setup_name "setup slack"
}

say ""
judge $setup_name [expr {$worst_setup eq "" ? "" : [format %.3f $worst_setup]}] 0.0 min
judge "hold slack" [expr {$worst_hold eq "" ? "" : [format %.3f $worst_hold]}] 0.0 min

if {$mode ne "func"} {
  close $report
  exit $failed
}

# collect early and late clock arrivals at the registers
proc register_arrivals {} {
  global clock_pin
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set name [get_full_name $pin]
    set clock_pin([get_full_name [$pin instance]]) $name
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
        set clock [lindex $key 0]
        set time [sta::time_sta_ui $time]
        if {[dict exists $found $clock $name $side]} {
          set time [tcl::mathfunc::$side $time [dict get $found $clock $name $side]]
        }
        dict set found $clock $name $side $time
      }
    }
  }
  return $found
}

say ""
say "Clock arrivals at the registers in ns from the clock's port, skew over the mean of early and late, insertion late"
say [format "  %-6s %6s %8s %8s %8s %8s" clock pins earliest latest skew insertion]
set arrivals [register_arrivals]
foreach name {clk_s clk_h clk_q pclk} {
  if {![dict exists $arrivals $name]} {
    stop "clock $name has no propagated arrival at any register"
  }
  set earliest ""
  set latest ""
  set insertion 0.0
  dict for {pin times} [dict get $arrivals $name] {
    set middle [expr {([dict get $times min] + [dict get $times max]) / 2.0}]
    if {$earliest eq "" || $middle < [lindex $earliest 0]} {
      set earliest [list $middle $pin]
    }
    if {$latest eq "" || $middle > [lindex $latest 0]} {
      set latest [list $middle $pin]
    }
    if {[dict get $times max] > [lindex $insertion 0]} {
      set insertion [list [dict get $times max] $pin]
    }
  }
  set skew($name) [format %.3f [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
  set latest_insertion($name) [format %.3f [lindex $insertion 0]]
  say [format "  %-6s %6d %8.3f %8.3f %8.3f %8.3f" $name [dict size [dict get $arrivals $name]] \
    [lindex $earliest 0] [lindex $latest 0] $skew($name) $latest_insertion($name)]
  say "         earliest [lindex $earliest 1]"
  say "         latest   [lindex $latest 1]"
  say "         deepest  [lindex $insertion 1]"
}

# arrivals by top-level instance, to show which branch sets the skew
say ""
say "Clock arrivals by top-level instance (ns, mean of early and late)"
say [format "  %-6s %-12s %6s %8s %8s %8s" clock instance pins earliest mean latest]
foreach name {clk_s clk_h clk_q pclk} {
  set groups [dict create]
  dict for {pin times} [dict get $arrivals $name] {
    set group [lindex [split $pin /] 0]
    if {[string match "*\$*" $group] || [llength [split $pin /]] < 3} {
      set group "(top)"
    }
    dict lappend groups $group [expr {([dict get $times min] + [dict get $times max]) / 2.0}]
  }
  foreach group [lsort [dict keys $groups]] {
    set values [dict get $groups $group]
    set total 0.0
    foreach value $values {
      set total [expr {$total + $value}]
    }
    say [format "  %-6s %-12s %6d %8.3f %8.3f %8.3f" $name $group [llength $values] \
      [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }
}

# Clock path of a register, from its clock pin up to the port, as pin names.
# A vertex with several timing arcs into it takes the one that carries a clock.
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

proc clock_path_pins {pin_name} {
  global path_of
  if {[info exists path_of($pin_name)]} {
    return $path_of($pin_name)
  }
  set pins {}
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  while {$vertex ne ""} {
    lappend pins [get_full_name [$vertex pin]]
    set vertex [clock_parent $vertex]
  }
  set path_of($pin_name) $pins
  return $pins
}

# Common-path credit of two registers: the late minus the early arrival at
# the last pin that both clock paths share
proc common_credit {launch_pin capture_pin} {
  global credit_at
  set shared [clock_path_pins $capture_pin]
  foreach pin [clock_path_pins $launch_pin] {
    if {[lsearch -exact $shared $pin] >= 0} {
      if {![info exists credit_at($pin)]} {
        # a port carries no derated delay, so it gives no credit
        set object [get_pins -quiet $pin]
        set late {}
        set early {}
        if {$object ne ""} {
          set vertex [lindex [$object vertices] 0]
          set late [dict values [::clock_arrival::edges $vertex rise max]]
          set early [dict values [::clock_arrival::edges $vertex rise min]]
        }
        set credit_at($pin) [expr {[llength $late] && [llength $early]
          ? [sta::time_sta_ui [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]] : 0.0}]
      }
      return [list $credit_at($pin) $pin]
    }
  }
  return [list 0.0 ""]
}

# Skew between clk_s and the divided clocks. OpenSTA's own path skew leaves
# out a generated clock's latency up to its gate when that clock launches, so
# the arrivals come from the table above. A setup path pairs the late launch
# with the early capture and a hold path the reverse. The derates on the path
# that both registers share cancel, so that part is credited back, as in
# common-path pessimism removal.
say ""
say "Skew between clk_s and the divided clocks, launch minus capture arrival (ns), worst register pair"
say [format "  %-7s %-7s %6s %8s  %-9s %s" launch capture paths skew check "launch register -> capture register"]
set worst_between ""
set unmatched 0
foreach {from to} {clk_s clk_h clk_h clk_s clk_s clk_q clk_q clk_s} {
  set worst ""
  set count 0
  foreach {side other} {max min min max} {
    foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
                   -group_path_count 1000000 -endpoint_path_count 4 -unique_paths_to_endpoint] {
      set start [get_property $end startpoint]
      if {[$start is_top_level_port] || [$end is_gated_clock] || ![$end is_check]} continue
      set launch_instance [get_full_name [$start instance]]
      set capture_pin [get_full_name [[$end target_clk_path] pin]]
      if {![info exists clock_pin($launch_instance)]
          || ![dict exists $arrivals $from $clock_pin($launch_instance)]
          || ![dict exists $arrivals $to $capture_pin]} {
        incr unmatched
        continue
      }
      incr count
      set launch [dict get $arrivals $from $clock_pin($launch_instance) $side]
      set capture [dict get $arrivals $to $capture_pin $other]
      lassign [common_credit $clock_pin($launch_instance) $capture_pin] credit common
      set difference [expr {$launch - $capture}]
      set difference [expr {$difference >= 0 ? max(0.0, $difference - $credit) : min(0.0, $difference + $credit)}]
      if {$worst eq "" || abs($difference) > abs([lindex $worst 0])} {
        set worst [list $difference [$end check_role] [get_full_name $start] [get_full_name [get_property $end endpoint]] \
          $credit $common]
      }
    }
  }
  if {$worst eq ""} {
    say [format "  %-7s %-7s %6d %8s" $from $to 0 -]
    continue
  }
  say [format "  %-7s %-7s %6d %8.3f  %-9s %s -> %s" $from $to $count {*}[lrange $worst 0 3]]
  say [format "  %-7s %-7s %6s %8s  credit %.3f ns at %s" "" "" "" "" {*}[lrange $worst 4 5]]
  if {$worst_between eq "" || abs([lindex $worst 0]) > abs($worst_between)} {
    set worst_between [lindex $worst 0]
  }
}
if {$unmatched} {
  say "  $unmatched paths left out, because a register has no clock arrival of its own clock"
  say "RESULT $corner $mode skew pairs FAIL ($unmatched paths without arrivals)"
  set failed 1
}

say ""
foreach name {clk_s clk_h clk_q pclk} {
  judge "skew within $name" $skew($name) 0.6 max
}
foreach name {clk_s clk_h clk_q pclk} {
  judge "insertion delay $name" $latest_insertion($name) 5.1 max
}
judge "skew clk_s to divided clocks" [expr {$worst_between eq "" ? "" : [format %.3f [expr {abs($worst_between)}]]}] 0.5 max

close $report
exit $failed
