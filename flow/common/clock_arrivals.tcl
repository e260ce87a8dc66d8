# Clock arrivals at the registers

source /opt/signoff/sdc.tcl

# Registers of each clock and their latency at each corner, midway between early and late,
# as the sign-off port budgets count them: {clock {pin_name {corner ns}}}
proc clock_arrivals {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict set found $clock [sta::get_full_name $pin] $corner [sta::time_sta_ui $time]
      }
    }
  }
  return $found
}

# Registers reached from a clock net through buffers and inverters, as instance/pin names
proc clock_net_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getIoType] ne "INPUT"} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
        foreach output [$inst getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {![[$inst getMaster] isBlock]} {
        lappend sinks "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# Print count, earliest, mean, latest and spread of each clock's register arrivals at each corner
proc report_clock_arrivals {label} {
  sta::worst_slack_cmd max
  set arrivals [clock_arrivals]
  puts "Clock arrivals $label (ns from the clock port, register clock pins)"
  puts [format "  %-6s %-5s %6s %7s %7s %7s %7s" clock corner pins earliest mean latest spread]
  dict for {clock pins} $arrivals {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner $time
      }
    }
    dict for {corner values} $times {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "  %-6s %-5s %6d %7.3f %7.3f %7.3f %7.3f" $clock $corner [llength $values] $low $mean $high \
        [expr {$high - $low}]]
    }
  }
  return $arrivals
}
