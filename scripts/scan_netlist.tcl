# Scan netlist and chain trace

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# leave out fill, taps, antenna diodes and cells without signal pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    set type [$master getType]
    if {$signals == 0 || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr removed
  }
}
puts "scan_netlist: [llength [$block getInsts]] instances, $removed physical-only left out"
if {[llength $physical]} {
  write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
} else {
  write_verilog $::env(SCAN_NETLIST)
}

# partition chain lengths, read at the top
set part_length [dict create]
if {[info exists ::env(SCAN_PART_REPORT)] && [file exists $::env(SCAN_PART_REPORT)]} {
  set file [open $::env(SCAN_PART_REPORT)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^chain (\d+) length (\d+)} $line -> chain length]} {
      dict set part_length $chain $length
    }
  }
  close $file
}

proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {none NULL}
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    return NULL
  }
  return [lindex $inputs 0]
}

# Walk each chain back from its scan output. Buffers and inverters are
# stepped over, a scan flop counts one and continues at SCD, and a
# partition adds the length of its own chain.
set report [open $::env(SCAN_REPORT) w]
set failures 0
set outputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
    lappend outputs [list $chain $bterm]
  }
}
foreach item [lsort -integer -index 0 $outputs] {
  lassign $item chain bterm
  set net [$bterm getNet]
  set length 0
  set invert 0
  set last ""
  set parts {}
  set start ""
  set error ""
  set steps 0
  while {$error eq "" && $start eq ""} {
    if {$net eq "NULL"} {
      set error "open net"
      break
    }
    lassign [driver $net] kind source
    if {$kind eq "none"} {
      set error "no driver on [$net getName]"
      break
    }
    if {[incr steps] > 100000} {
      set error "loop"
      break
    }
    if {$kind eq "port"} {
      if {[regexp {^scan_in\[(\d+)\]$} [$source getName] -> start]} {
        break
      }
      set error "reaches port [$source getName]"
      break
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    set pin [[$source getMTerm] getName]
    if {[string match sg13g2_sdf* $master] && $pin eq "Q"} {
      if {$last eq ""} {
        set last [$inst getName]
      }
      incr length
      set net [[$inst findITerm SCD] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master -> type]} {
      if {$type eq "inv"} {
        set invert [expr {!$invert}]
      }
      set net [[single_input $inst] getNet]
    } elseif {[regexp {^scan_out\[(\d+)\]$} $pin -> inner] && [dict exists $part_length $inner]} {
      if {$last eq ""} {
        set last "[$inst getName]/$pin"
      }
      incr length [dict get $part_length $inner]
      lappend parts "[$inst getName]:$inner"
      set net [[$inst findITerm "scan_in\[$inner\]"] getNet]
    } else {
      set error "stops at [$inst getName]/$pin ($master)"
    }
  }
  if {$error ne ""} {
    puts $report "broken $chain $error"
    puts "scan_netlist: chain $chain broken, $error"
    incr failures
    continue
  }
  if {$start ne $chain} {
    puts "scan_netlist: chain $chain starts at scan_in\[$start\]"
    incr failures
  }
  set first_stage [regexp {(^|/)stage1\$} $last]
  puts $report "chain $chain length $length invert $invert start $start first_stage $first_stage last $last parts [join $parts ,]"
  puts "scan_netlist: chain $chain length $length, last $last"
}
close $report
if {$failures} {
  puts "scan_netlist: $failures chains could not be traced"
}
