# ECO extraction against sign-off

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Stop on a missing input
proc require_file {path} {
  if {$path eq "" || ![file readable $path]} {
    error "Correlation: missing file '$path'"
  }
  return $path
}

# Take an input file from the environment
proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "Correlation: $name is not set"
  }
  return [require_file $::env($name)]
}

# Count the drivers that the timer holds no parasitics for
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "Correlation: report_parasitic_annotation gave no count"
  }
  return $count
}

# Read a SPEF header field
proc spef_header {path field} {
  set channel [open $path r]
  set value ""
  while {[gets $channel line] >= 0 && ![string match "\*NAME_MAP*" $line]} {
    if {[lindex $line 0] eq "*$field"} {
      set value [lrange $line 1 end]
      break
    }
  }
  close $channel
  return $value
}

# Sum each net's ground and coupling capacitance (fF) and resistance (ohm) in a SPEF
proc spef_totals {path} {
  set channel [open $path r]
  fconfigure $channel -buffersize 1048576
  set cap_scale 1.0
  set res_scale 1.0
  set names [dict create]
  set nets [dict create]
  set section ""
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set word [lindex $line 0]
      switch -- $word {
        *C_UNIT {
          set cap_scale [expr {[lindex $line 1] * ([string toupper [lindex $line 2]] eq "PF" ? 1000.0 : 1.0)}]
        }
        *R_UNIT {
          set res_scale [expr {[lindex $line 1] * ([string toupper [lindex $line 2]] eq "KOHM" ? 1000.0 : 1.0)}]
        }
        *D_NET {
          set key [lindex $line 1]
          if {[dict exists $names $key]} {
            set net [dict get $names $key]
          } else {
            set net [string map {\\ ""} $key]
          }
          set total [lindex $line 2]
          set ground 0.0
          set coupling 0.0
          set res 0.0
          set section ""
        }
        *CONN - *CAP - *RES {
          set section $word
        }
        *END {
          dict set nets $net [list [expr {$total * $cap_scale}] [expr {$ground * $cap_scale}] \
            [expr {$coupling * $cap_scale}] [expr {$res * $res_scale}]]
          set section ""
        }
        default {
          if {$section eq "" && [regexp {^\*(\d+)\s+(\S+)} $line -> index name]} {
            dict set names *$index [string map {\\ ""} $name]
          }
        }
      }
    } elseif {$section eq "*CAP"} {
      if {[llength $line] == 3} {
        set ground [expr {$ground + [lindex $line 2]}]
      } else {
        set coupling [expr {$coupling + [lindex $line 3]}]
      }
    } elseif {$section eq "*RES"} {
      set res [expr {$res + [lindex $line 3]}]
    }
  }
  close $channel
  if {![dict size $nets]} {
    error "Correlation: no nets in $path"
  }
  return $nets
}

# Read a pass's endpoints, worst first
proc read_endpoints {path} {
  set channel [open [require_file $path] r]
  set endpoints [dict create]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {![dict exists $endpoints [lindex $fields 0]]} {
      dict set endpoints [lindex $fields 0] [lrange $fields 1 end]
    }
  }
  close $channel
  if {![dict size $endpoints]} {
    error "Correlation: no endpoints in $path"
  }
  return $endpoints
}

# Read a pass's worst paths, one row a pin
proc read_paths {path} {
  set channel [open [require_file $path] r]
  set paths [dict create]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    dict lappend paths [lindex $fields 0] [lrange $fields 1 end]
  }
  close $channel
  return $paths
}

# Take the value at a fraction of a sorted list
proc quantile {values fraction} {
  lindex $values [expr {int(round($fraction * ([llength $values] - 1)))}]
}

# List a path's pins with edge, arrival and slew (ns) and the net's wire and total capacitance (fF)
proc path_rows {end} {
  set scene [sta::cmd_scene]
  set rows {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set edge [expr {[$point edge] eq "^" ? "rise" : "fall"}]
    set net [$pin net]
    set net_name ""
    set wire ""
    set total ""
    if {$net ne "NULL" && $net ne ""} {
      set net_name [get_full_name $net]
      set wire [format %.3f [expr {[$net wire_capacitance $scene max] * 1e15}]]
      set total [format %.3f [expr {[$net capacitance $scene max] * 1e15}]]
    }
    lappend rows [list [get_full_name $pin] [sta::pin_direction $pin] $edge \
      [format %.4f [expr {[$point arrival] * 1e9}]] [format %.4f [get_property $pin slew_max_$edge]] \
      $net_name $wire $total]
  }
  return $rows
}

# Find a pin or port by its full name
proc pin_object {name} {
  set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
  set found [get_pins -quiet $pattern]
  if {![llength $found]} {
    set found [get_ports -quiet $pattern]
  }
  if {![llength $found]} {
    error "Correlation: no pin $name"
  }
  return $found
}

# Time a recorded path again, through the same pins with the same edges
proc follow_path {rows} {
  set through {}
  foreach row [lrange $rows 0 end-1] {
    lappend through -[lindex $row 2]_through [pin_object [lindex $row 0]]
  }
  set end [sta::find_timing_paths -path_delay max {*}$through \
    -[lindex $rows end 2]_to [pin_object [lindex $rows end 0]] -group_path_count 1 -endpoint_path_count 1]
  if {![llength $end]} {
    error "Correlation: the path to [lindex $rows end 0] is not found again"
  }
  return [lindex $end 0]
}

# The previous pass reads the sign-off SPEF of the round before onto this database, the
# parasitics that the ECO session's timer still holds at its closing report.
set pass [expr {[info exists ::env(CORR_PASS)] ? $::env(CORR_PASS) : ""}]
if {$pass ni {flow previous signoff}} {
  error "Correlation: CORR_PASS is '$pass', not flow, previous or signoff"
}
set reports $::env(REPORTS_DIR)
file mkdir $reports

# check the inputs before the long load
set odb [input_file CORR_ODB]
set sdc [input_file CORR_SDC]
set flow_spef $::env(RESULTS_DIR)/6_corr_flow.spef
if {$pass eq "flow"} {
  set rules [input_file RCX_RULES]
  set spef $flow_spef
} else {
  set spef [input_file CORR_SPEF]
}
set previous_spef ""
if {$pass eq "signoff"} {
  require_file $flow_spef
  require_file $reports/corr_flow_endpoints.tsv
  if {[info exists ::env(CORR_PREVIOUS_SPEF)] && $::env(CORR_PREVIOUS_SPEF) ne ""} {
    set previous_spef [input_file CORR_PREVIOUS_SPEF]
    require_file $reports/corr_previous_endpoints.tsv
  }
}

# load the routed top
puts "Correlation: $pass pass on [file tail $odb], corners $::env(CORNERS)"
read_db $odb
if {![llength [get_lib_cells -quiet */bittern_part]]} {
  error "Correlation: no timing view of bittern_part among the libraries"
}
source $::env(LAYER_PARASITICS_FILE)

# constraints with the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set before [unannotated_drivers]
puts "Correlation: $before drivers without parasitics before any are read"

# parasitics of the pass
if {$pass eq "flow"} {
  puts "Correlation: extract_parasitics -ext_model_file [file tail $rules], as the ECO's closing report"
  extract_parasitics -ext_model_file $rules
  set extracted [unannotated_drivers]
  puts "Correlation: $extracted drivers without parasitics in the timer after extract_parasitics"
  puts "Correlation: slack the timer reads right after extract_parasitics"
  report_worst_slack -max
  report_tns -max

  # The extraction reaches the timer only through a SPEF, so it is written and read back
  write_spef $spef
}
set divider [spef_header $spef DIVIDER]
puts "Correlation: reading [file tail $spef], *C_UNIT [spef_header $spef C_UNIT], *DIVIDER $divider"

# Set the timer's divider to the SPEF's while reading, as sign-off does
if {$divider ne "/" && [llength [info commands sta::set_path_divider]]} {
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
} else {
  read_spef $spef
}
set after [unannotated_drivers]
puts "Correlation: $after drivers without parasitics after the SPEF"
if {$after >= $before} {
  error "Correlation: [file tail $spef] annotated no driver"
}

# report the worst setup endpoints
puts "Correlation: worst setup, $pass parasitics"
report_worst_slack -max
report_tns -max
set endpoint_count 2000
set ends [sta::find_timing_paths -path_delay max -group_path_count $endpoint_count \
  -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
if {![llength $ends]} {
  error "Correlation: no setup endpoints found"
}

# record endpoints and the worst paths' pins
set table_count 20
set endpoints_out [open $reports/corr_${pass}_endpoints.tsv w]
set paths_out [open $reports/corr_${pass}_paths.tsv w]
set recorded [dict create]
foreach end $ends {
  set endpoint [get_full_name [get_property $end endpoint]]
  if {[dict exists $recorded $endpoint]} continue
  if {[dict size $recorded] == $endpoint_count} break
  dict set recorded $endpoint 1
  set slack [get_property $end slack]
  set arrival [expr {[$end data_arrival_time] * 1e9}]
  set required [expr {[$end data_required_time] * 1e9}]
  puts $endpoints_out [join [list $endpoint [format %.4f $slack] [format %.4f $arrival] [format %.4f $required] \
    [get_full_name [get_property $end startpoint]]] \t]
  if {[dict size $recorded] <= $table_count} {
    puts [format "Correlation: %2d %8.4f  %s" [dict size $recorded] $slack $endpoint]
  }
  foreach row [path_rows $end] {
    puts $paths_out [join [linsert $row 0 $endpoint] \t]
  }
}
close $endpoints_out
close $paths_out
puts "Correlation: [dict size $recorded] endpoints recorded in corr_${pass}_endpoints.tsv"

if {$pass ne "signoff"} {
  puts "Correlation: $pass pass done"
  exit
}

# Compare the passes
# The sign-off pass runs last and writes the report from the records of all passes.
set report_name $reports/eco_correlation.rpt
set report [open $report_name w]
proc say {text} {
  puts $text
  puts $::report $text
  flush $::report
}

set flow_ends [read_endpoints $reports/corr_flow_endpoints.tsv]
set signoff_ends [read_endpoints $reports/corr_signoff_endpoints.tsv]
set flow_paths [read_paths $reports/corr_flow_paths.tsv]
if {$previous_spef ne ""} {
  set previous_ends [read_endpoints $reports/corr_previous_endpoints.tsv]
}

say "Database:  $odb"
say "SDC:       $sdc, corner $::env(CORNERS), propagated clocks"
say "Flow:      extract_parasitics -ext_model_file $::env(RCX_RULES), written and read back as $flow_spef"
say "Sign-off:  $spef"
if {$previous_spef ne ""} {
  say "Previous:  $previous_spef, read onto this database"
}
say ""

# table of the worst endpoints of either pass
set table [lsort -unique [concat [lrange [dict keys $flow_ends] 0 [expr {$table_count - 1}]] \
  [lrange [dict keys $signoff_ends] 0 [expr {$table_count - 1}]]]]
set rows {}
foreach endpoint $table {
  set flow_slack [expr {[dict exists $flow_ends $endpoint] ? [lindex [dict get $flow_ends $endpoint] 0] : ""}]
  set signoff_slack [expr {[dict exists $signoff_ends $endpoint] ? [lindex [dict get $signoff_ends $endpoint] 0] : ""}]
  set previous_slack ""
  if {$previous_spef ne "" && [dict exists $previous_ends $endpoint]} {
    set previous_slack [lindex [dict get $previous_ends $endpoint] 0]
  }
  set difference ""
  if {$flow_slack ne "" && $signoff_slack ne ""} {
    set difference [expr {$signoff_slack - $flow_slack}]
  }
  lappend rows [list $endpoint $flow_slack $signoff_slack $previous_slack $difference \
    [expr {$signoff_slack eq "" ? 1e9 : $signoff_slack}]]
}
set rows [lsort -real -index 5 $rows]
if {![llength $rows]} {
  error "Correlation: empty endpoint table"
}
say "Worst setup endpoints of either pass, slack in ns (sign-off minus flow in the last column)"
set heading [format "%-62s %8s %8s" endpoint flow sign-off]
if {$previous_spef ne ""} {
  append heading [format " %8s" previous]
}
say "$heading [format %8s difference]"
proc cell {value} {
  if {$value eq ""} {
    return [format %8s -]
  }
  return [format %8.3f $value]
}
set differences {}
foreach row $rows {
  lassign $row endpoint flow_slack signoff_slack previous_slack difference
  set line [format "%-62s %s %s" $endpoint [cell $flow_slack] [cell $signoff_slack]]
  if {$previous_spef ne ""} {
    append line " [cell $previous_slack]"
  }
  say "$line [cell $difference]"
  if {$difference ne ""} {
    lappend differences $difference
  }
}
set differences [lsort -real $differences]
say [format "difference over %d endpoints: %.3f to %.3f ns, median %.3f ns" [llength $differences] \
  [lindex $differences 0] [lindex $differences end] [quantile $differences 0.5]]
say ""

# parasitics of all nets
puts "Correlation: reading the SPEFs' nets"
set flow_nets [spef_totals $flow_spef]
set signoff_nets [spef_totals $spef]
set previous_nets [dict create]
if {$previous_spef ne ""} {
  set previous_nets [spef_totals $previous_spef]
}

# Compare a net with the previous round's sign-off SPEF
# A net whose resistance moved was routed again; one whose capacitance alone moved has new neighbours.
proc round_state {net} {
  if {![dict size $::previous_nets] || ![dict exists $::signoff_nets $net]} {
    return "-"
  }
  if {![dict exists $::previous_nets $net]} {
    return new
  }
  lassign [dict get $::previous_nets $net] previous_total - - previous_res
  lassign [dict get $::signoff_nets $net] total - - res
  if {abs($previous_res - $res) > 0.005 * max($res, 1e-3)} {
    return rerouted
  }
  if {abs($previous_total - $total) > 0.005 * max($total, 1e-3)} {
    return neighbours
  }
  return same
}

# breakdown of the largest differences
set breakdown_count 5
set candidates {}
foreach row $rows {
  lassign $row endpoint - - - difference
  if {$difference ne "" && [dict exists $flow_paths $endpoint]} {
    lappend candidates [list $endpoint [expr {abs($difference)}]]
  }
}
set candidates [lrange [lsort -real -decreasing -index 1 $candidates] 0 [expr {$breakdown_count - 1}]]
if {![llength $candidates]} {
  error "Correlation: no endpoint of the table has a path of the flow's pass"
}
say "The flow's worst path to the $breakdown_count endpoints with the largest difference, timed again on sign-off's SPEF, one row a net"
say "wire C from the timer (fF), R and coupling share from the SPEFs, stage = driver cell and wire delay (ns), slew at the load (ns)"
if {$previous_spef ne ""} {
  say "round: the net against the previous round's sign-off SPEF (new, rerouted, neighbours for capacitance alone, same)"
}
foreach candidate $candidates {
  set endpoint [lindex $candidate 0]
  lassign [dict get $flow_ends $endpoint] flow_slack flow_arrival flow_required
  set flow_rows [dict get $flow_paths $endpoint]
  set path [follow_path $flow_rows]
  set signoff_rows [path_rows $path]
  set signoff_slack [get_property $path slack]
  set signoff_arrival [expr {[$path data_arrival_time] * 1e9}]
  set signoff_required [expr {[$path data_required_time] * 1e9}]
  say ""
  say [format "%s  slack %.3f / %.3f, arrival %.3f / %.3f (%+.3f), required %.3f / %.3f (%+.3f)" $endpoint \
    $flow_slack $signoff_slack $flow_arrival $signoff_arrival [expr {$signoff_arrival - $flow_arrival}] \
    $flow_required $signoff_required [expr {$signoff_required - $flow_required}]]
  set worst [lindex [dict get $signoff_ends $endpoint] 0]
  if {abs($worst - $signoff_slack) > 0.0005} {
    say [format "  sign-off's own worst path to it runs elsewhere, at %.3f ns" $worst]
  }
  say [format "  %-44s %15s %13s %6s %15s %15s %7s %s" net "wire C f/s" "R f/s" Cc/C "stage f/s" "slew f/s" dstage round]

  # The first net's stage starts at its driver, since the path holds no launch clock pin
  set total_shift 0.0
  for {set index 1} {$index < [llength $signoff_rows]} {incr index} {
    lassign [lindex $signoff_rows $index] pin direction edge arrival slew net
    if {$direction eq "output"} continue
    set flow_row [lindex $flow_rows $index]
    if {[lindex $flow_row 0] ne $pin || [lindex $flow_row 2] ne $edge} {
      error "Correlation: the path to $endpoint left the flow's pins at $pin"
    }
    set start [expr {max(0, $index - 2)}]
    set stage [expr {$arrival - [lindex $signoff_rows $start 3]}]
    set flow_stage [expr {[lindex $flow_row 3] - [lindex $flow_rows $start 3]}]
    set flow_wire [lindex $flow_rows $index-1 6]
    set signoff_wire [lindex $signoff_rows $index-1 6]
    if {$signoff_wire eq ""} {
      set flow_wire -
      set signoff_wire -
    }
    set key [string map {\\ ""} $net]
    set res "-"
    set share "-"
    if {[dict exists $flow_nets $key] && [dict exists $signoff_nets $key]} {
      lassign [dict get $flow_nets $key] - - - flow_res
      lassign [dict get $signoff_nets $key] signoff_total - signoff_coupling signoff_res
      set res [format "%6.0f/%-6.0f" $flow_res $signoff_res]
      set share [format %.2f [expr {$signoff_total > 0 ? $signoff_coupling / $signoff_total : 0}]]
    }
    set total_shift [expr {$total_shift + $stage - $flow_stage}]
    say [format "  %-44s %7s/%-7s %13s %6s %7.3f/%-7.3f %7.3f/%-7.3f %+7.3f %s" $net $flow_wire $signoff_wire $res $share \
      $flow_stage $stage [lindex $flow_row 4] $slew [expr {$stage - $flow_stage}] [round_state $key]]
  }
  say [format "  stages %+.3f ns, launch clock to the first driver %+.3f ns, capture clock %+.3f ns" $total_shift \
    [expr {$signoff_arrival - $flow_arrival - $total_shift}] [expr {$signoff_required - $flow_required}]]
}
say ""

# totals over all nets
set common {}
set only_flow 0
dict for {net values} $flow_nets {
  if {[dict exists $signoff_nets $net]} {
    lappend common $net
  } else {
    incr only_flow
  }
}
set only_signoff [expr {[dict size $signoff_nets] - [llength $common]}]
set sums [dict create]
foreach {name nets} [list flow $flow_nets sign-off $signoff_nets] {
  set sum {0.0 0.0 0.0 0.0}
  dict for {net values} $nets {
    set sum [lmap total $sum value $values {expr {$total + $value}}]
  }
  dict set sums $name $sum
}
say "All nets: $only_flow only in the flow's SPEF, $only_signoff only in sign-off's, [llength $common] in both"
say [format "%-10s %8s %14s %14s %14s %14s" extraction nets "ground C fF" "coupling C fF" "total C fF" "R ohm"]
foreach {name nets} [list flow $flow_nets sign-off $signoff_nets] {
  lassign [dict get $sums $name] total ground coupling res
  say [format "%-10s %8d %14.1f %14.1f %14.1f %14.0f" $name [dict size $nets] $ground $coupling $total $res]
}
lassign [dict get $sums flow] flow_total flow_ground flow_coupling flow_res
lassign [dict get $sums sign-off] signoff_total signoff_ground signoff_coupling signoff_res
say [format "%-10s %8s %14.4f %14.4f %14.4f %14.4f" ratio "" [expr {$signoff_ground / $flow_ground}] \
  [expr {$signoff_coupling / $flow_coupling}] [expr {$signoff_total / $flow_total}] [expr {$signoff_res / $flow_res}]]

# ratio over a sample of nets
set sample_count 1000
set common [lsort $common]
set step [expr {max(1, [llength $common] / $sample_count)}]
set cap_ratios {}
set res_ratios {}
for {set index 0} {$index < [llength $common] && [llength $cap_ratios] < $sample_count} {incr index $step} {
  set net [lindex $common $index]
  lassign [dict get $flow_nets $net] flow_total - - flow_res
  lassign [dict get $signoff_nets $net] signoff_total - - signoff_res
  if {$flow_total > 0} {
    lappend cap_ratios [expr {$signoff_total / $flow_total}]
  }
  if {$flow_res > 0} {
    lappend res_ratios [expr {$signoff_res / $flow_res}]
  }
}
if {![llength $cap_ratios]} {
  error "Correlation: no net with capacitance in the sample"
}
say [format "Sample of %d nets, sign-off over flow: %-8s %7s %7s %7s %7s %7s" [llength $cap_ratios] "" min 5% median 95% max]
foreach {name ratios} [list "total C" $cap_ratios R $res_ratios] {
  if {![llength $ratios]} continue
  set ratios [lsort -real $ratios]
  say [format "%-37s %-8s %7.4f %7.4f %7.4f %7.4f %7.4f" "" $name [lindex $ratios 0] [quantile $ratios 0.05] \
    [quantile $ratios 0.5] [quantile $ratios 0.95] [lindex $ratios end]]
}
if {$previous_spef ne ""} {
  set states [dict create new 0 rerouted 0 neighbours 0 same 0 - 0]
  foreach net $common {
    dict incr states [round_state $net]
  }
  say "Against the previous round's sign-off SPEF: [dict get $states new] nets new, [dict get $states rerouted] rerouted,\
 [dict get $states neighbours] with new neighbours only, [dict get $states same] the same"
}
close $report

if {[file size $report_name] == 0} {
  error "Correlation: empty report $report_name"
}
puts "Correlation: report in $report_name"
