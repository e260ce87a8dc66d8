# Shared steps of the risk reports

# print to the log and the report
proc say {text} {
  global report
  foreach line [split $text "\n"] {
    puts $line
    puts $report $line
  }
  flush $report
}

# stop on a missing input, an empty section or a short count
proc stop {text} {
  global report tag closing
  say "$tag: ERROR $text"
  say "$closing ($text)"
  close $report
  exit 2
}

proc ns {seconds} {
  return [sta::time_sta_ui $seconds]
}

# check every input before the first read
proc check_inputs {files} {
  global tag
  foreach input $files {
    if {![file readable $input] || [file size $input] == 0} {
      stop "missing or empty input $input"
    }
    say "$tag: input $input"
  }
}

# Read the SPEF with the divider it declares, because sign-off's extraction writes '|' and the
# session's '/' would not match its names
proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  set failed [catch {read_spef $spef} message]
  sta::set_path_divider /
  if {$failed} {
    stop "can't read $spef: $message"
  }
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

# Stop on a loaded driver without parasitics. A driver with no load has no wire in either SPEF,
# such as the clock tree's dummy loads, and is only counted.
proc check_annotation {} {
  global tag
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set section ""
  set counts {}
  set unloaded 0
  set missing {}
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
      set section $kind
      dict set counts $kind $count
    } elseif {$section ne "" && [regexp {^ (\S.*)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "" || $pin eq "NULL"} {
        set port [get_ports -quiet $name]
        set pin [expr {[llength $port] == 1 ? [sta::get_port_pin $port] : ""}]
      }
      if {$section eq "unannotated" && $pin ne "" && [load_count $pin] == 0} {
        incr unloaded
      } else {
        lappend missing [string map {\\ {}} $name]
      }
    }
  }
  if {[dict size $counts] != 2} {
    stop "can't read the parasitic annotation report"
  }
  if {[llength $missing]} {
    stop "[llength $missing] loaded drivers without parasitics, first [lrange $missing 0 4]"
  }
  say "$tag: parasitics on every loaded driver, $unloaded drivers without a load"
}
