# Placed block checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set level $::env(CHECK_LEVEL)
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL: $message"
}

# Record every SDC pattern that matches nothing, unless its query was asked with -quiet
set ::empty_queries {}
foreach command {get_ports get_pins get_cells get_clocks get_nets get_lib_cells} {
  rename ::$command ::sdc_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::sdc_COMMAND {*}$args]
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {$word in {-filter -of_objects -hierarchical_separator}} {
        lappend options $word [lindex $args [incr index]]
      } elseif {[string match "-*" $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-quiet" in $options} {
      return $found
    }
    if {![llength $patterns] && ![llength $found]} {
      lappend ::empty_queries "COMMAND $args"
    }
    foreach pattern $patterns {
      if {![llength [::sdc_COMMAND {*}$options -quiet $pattern]]} {
        lappend ::empty_queries "COMMAND $pattern"
      }
    }
    return $found
  }]
}

# constraints of this session's mode
set sdc_file $::env(BITTERN_ROOT)/sdc/bittern_${level}_$::env(CHECK_MODE).sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc_file $::env(CHECK_SDC)
}
puts "Checking $sdc_file on [file tail $::env(CHECK_ODB)]"
read_sdc $sdc_file
foreach query $::empty_queries {
  fail "SDC query matches nothing: $query"
}
estimate_parasitics -placement

# unconstrained endpoints and setup problems
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  puts $setup_report
  fail "check_setup reports problems"
}

# Asynchronous inputs are bounded by set_max_delay alone, with no input delay, so find the ports those start from
set written [file join [file dirname $::env(CHECK_ODB)] check_$::env(CHECK_MODE).sdc]
write_sdc -no_timestamp $written
set bounded {}
set source [open $written]
foreach line [split [string map [list "\\\n" " "] [read $source]] "\n"] {
  if {![regexp {^set_max_delay .*?-from (.*?)(-to |-through |$)} $line -> starts]} continue
  foreach {-> ports} [regexp -all -inline {get_ports (\{[^\}]*\}|[^\s\]]+)} $starts] {
    lappend bounded {*}[string trim $ports "{}"]
  }
}
close $source
file delete $written

# inputs without an input delay, unless a set_max_delay bounds them
sta::redirect_string_begin
check_setup -verbose -no_input_delay
set input_report [sta::redirect_string_end]
set missing {}
foreach line [split $input_report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} continue
  if {$name in $bounded} {
    puts "Input $name is bounded by set_max_delay alone"
  } else {
    lappend missing $name
  }
}
if {[llength $missing]} {
  puts $input_report
  fail "inputs without an input delay or a bound: [join $missing {, }]"
}
sta::redirect_string_begin
report_checks -unconstrained -format end -group_path_count 1000000
set unconstrained [sta::redirect_string_end]
set count [regexp -all -line {^\S+\s+\(unconstrained\)|^\S+.*\s+unconstrained\s*$} $unconstrained]
puts "Unconstrained endpoints: $count"
if {$count} {
  puts $unconstrained
  fail "$count unconstrained endpoints"
}

# slack by clock at the slow corner
puts "Slack at the slow corner, derates on"
set groups {}
foreach clock [all_clocks] {
  lappend groups [get_name $clock]
}
foreach name [concat $groups asynchronous] {
  foreach side {max min} {
    set worst 0.0
    set total 0.0
    if {[catch {find_timing_paths -path_group $name -path_delay $side -scenes slow \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0} ends]} {
      if {$name ne "asynchronous"} {
        fail "no timing paths for $name: $ends"
      }
      continue
    }
    foreach end $ends {
      set slack [get_property $end slack]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
    }
    puts [format "  %-6s %-5s worst %.3f ns, total %.3f ns over %d failing endpoints" $name \
      [expr {$side eq "max" ? "setup" : "hold"}] $worst $total [llength $ends]]
  }
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 5 -format end

# the rest holds in every mode; check it once
if {$::env(CHECK_MODE) eq "func"} {
  # macros: fixed, upright, inside the core, apart
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
      fail "macro [$inst getName] is not fixed"
    }
    if {[$inst getOrient] ne "R0"} {
      fail "macro [$inst getName] is [$inst getOrient], not R0"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro [$inst getName] leaves the core"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        fail "macros [$first getName] and [$second getName] overlap"
      }
    }
  }
  puts "Macros: [llength $macros] checked"

  # cells: legal, and none inside a hard blockage
  if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
  }
  set blocked 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set area [$blockage getBBox]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
      set box [$inst getBBox]
      if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] &&
          [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
        incr blocked
      }
    }
  }
  puts "Cells inside keep-outs: $blocked"
  if {$blocked} {
    fail "$blocked cells inside macro keep-outs"
  }

  # supplies: every supply pin on a net, and the grid reaches every instance
  set loose 0
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$term getNet] eq "NULL"} {
        incr loose
        if {$loose <= 10} {
          puts "  unconnected supply pin [$inst getName]/[[$term getMTerm] getName]"
        }
      }
    }
  }
  puts "Unconnected supply pins: $loose"
  if {$loose} {
    fail "$loose supply pins unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "check_power_grid $net: $message"
    }
  }

  # size
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  puts [format "Cells: %d, cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.1f%%" \
    $cells $cell_area $macro_area $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

if {[llength $failures]} {
  puts "Checks failed: [llength $failures]"
  exit 1
}
puts "Checks passed"
