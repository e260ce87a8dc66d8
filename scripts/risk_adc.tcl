# ADC interface budget breakdown

set corner $::env(RISK_CORNER)
set check $::env(RISK_CHECK)
set out_dir $::env(RISK_OUT)
set channels $::env(RISK_CHANNELS)
set sample_bits $::env(RISK_SAMPLE_BITS)
set shown $::env(RISK_ADC_SHOWN)
set side [expr {$check eq "setup" ? "max" : "min"}]

file mkdir $out_dir
set report [open [file join $out_dir adc_${corner}_${check}.rpt] w]
set tag risk_adc
set closing "risk_adc: $check at $corner INCOMPLETE"
source [file join [file dirname [info script]] risk_common.tcl]

say "risk_adc: $check at $corner, top with the partition views"

# check every input first
set odb $::env(RISK_TOP_ODB)
set spef $::env(RISK_TOP_SPEF)
set sdc $::env(RISK_TOP_SDC)
set libraries $::env(RISK_LIBERTY)
check_inputs [concat $libraries [list $odb $spef $sdc]]

# read the corner's cells and the partition views, then the routed top
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db $odb
if {![llength [get_lib_cells -quiet */bittern_part]]} {
  stop "no Liberty view of bittern_part among the libraries"
}
set parts [get_cells -quiet u_part*]
if {[llength $parts] != 4} {
  stop "[llength $parts] partition instances in the top, 4 expected"
}
say "risk_adc: database read, [llength $parts] partitions timed by their views"

read_parasitics $spef
check_annotation

# constrain as sign-off does
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  stop "can't read $sdc: $message"
}
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1

# Read the SPEF again after the SDC, as sign-off does: once the SDC has asked for the mean arrival,
# each net keeps the reduced model it had before the SDC's loads
read_parasitics $spef
say "risk_adc: constraints read from $sdc"

# mean arrival of the top's clk_s registers, against which each port register is shown
lassign [::clock_arrival::measure clk_s] name sinks means
if {![dict size $means]} {
  stop "clk_s has no propagated arrival at the top's registers"
}
set mean [ns [lindex [dict values $means] 0]]

# Early and late clock arrival at a register clock pin
proc arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set found {}
  foreach side {min max} {
    set times [dict values [::clock_arrival::edges $vertex rise $side]]
    if {![llength $times]} {
      return {}
    }
    lappend found [ns [tcl::mathfunc::$side {*}$times]]
  }
  return $found
}
say ""
say "Budget reference: the SDC counts the ADC budgets from the clk_s pin, so the ref column is the"
say [format "  clock's ideal edge; the mean arrival of the top's %d clk_s registers (the partitions left out) is %.3f ns" \
  [dict size $sinks] $mean]

# Worst path of one port. A path end lives only until the next search, so callers take what
# they need from it at once.
proc port_path {port direction} {
  global side
  if {$direction eq "in"} {
    set end [lindex [find_timing_paths -from $port -path_delay $side] 0]
  } else {
    set end [lindex [find_timing_paths -to $port -path_delay $side] 0]
  }
  if {$end eq "" || [$end is_unconstrained]} {
    return ""
  }
  return $end
}

# clock pin of the register that holds a pin
proc clock_pin {pin} {
  foreach other [get_pins -of_objects [$pin instance]] {
    if {[get_property $other is_register_clock]} {
      return [get_full_name $other]
    }
  }
  return ""
}

# slack and port register clock pin of each port
proc port_paths {ports direction} {
  set found {}
  foreach port $ports {
    set end [port_path $port $direction]
    if {$end eq ""} {
      continue
    }
    set register [clock_pin [get_property $end [expr {$direction eq "in" ? "endpoint" : "startpoint"}]]]
    if {$register eq ""} {
      stop "[get_full_name $port] meets no register"
    }
    dict set found [get_full_name $port] [list [ns [$end slack]] $register]
  }
  return $found
}

say ""
say "risk_adc: timing every adc_data and adc_gain port"
set data_ports [get_ports -quiet adc_data*]
set gain_ports [get_ports -quiet adc_gain*]
set data_expected [expr {$channels * $sample_bits}]
if {[llength $data_ports] != $data_expected || [llength $gain_ports] != $channels} {
  stop "[llength $data_ports] adc_data and [llength $gain_ports] adc_gain ports, $data_expected and $channels expected"
}
set data_paths [port_paths $data_ports in]
set gain_paths [port_paths $gain_ports out]
say "risk_adc: [dict size $data_paths] of $data_expected adc_data ports and [dict size $gain_paths] of $channels adc_gain ports constrained for $check"
if {[dict size $data_paths] != $data_expected || [dict size $gain_paths] != $channels} {
  stop "ports without a constrained $check path"
}

# The ADC strip is top logic; a port register inside a partition would need flat timing
set inside {}
dict for {port entry} [dict merge $data_paths $gain_paths] {
  if {[string match u_part* [lindex $entry 1]]} {
    lappend inside $port
  }
}
if {[llength $inside]} {
  stop "[llength $inside] ports meet a register inside a partition ([lrange $inside 0 4]); time them flat"
}
say "risk_adc: every port register lies in the top"

# Split one path into its contributions to slack. The text report gives the clock side and the
# checks, the path's points split cells from wires.
proc breakdown {port direction register} {
  global side check
  set end [port_path $port $direction]
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  sta::redirect_string_begin
  set failed [catch {
    report_checks -from $start -to $finish -path_delay $side -format full_clock_expanded -digits 4
  } message]
  set text [sta::redirect_string_end]
  if {$failed} {
    stop "can't report the path of [get_full_name $port]: $message"
  }
  set end [port_path $port $direction]
  set terms [dict create uncertainty 0.0 crpr 0.0 library 0.0 external_out 0.0 external_in 0.0]
  set stage launch
  set launch_clock ""
  set capture_clock ""
  set edge ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line]} {
      set stage capture
      continue
    }
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^]\s+)?(.*)$} $line -> delay time description]} {
      continue
    }
    switch -glob -- $description {
      "clock clk_s (rise edge)" {
        if {$stage eq "capture"} {
          set edge $time
        }
      }
      "input external delay" {
        dict set terms external_in $delay
        set stage data
      }
      "output external delay" {
        dict set terms external_out $delay
      }
      "clock uncertainty" {
        dict set terms uncertainty $delay
      }
      "clock reconvergence pessimism" {
        dict set terms crpr $delay
      }
      "library * time" {
        dict set terms library $delay
      }
      "clock network delay (*)" {
        # a port's side of the path: the clock at the pin, with no clock pins to list
        if {$stage eq "launch"} {
          set launch_clock $time
        } elseif {$stage eq "capture"} {
          set capture_clock [expr {$time - $edge}]
        }
      }
      "* (*)" {
        set pin [lindex $description 0]
        if {$stage eq "launch"} {
          set launch_clock $time
          if {$pin eq $register} {
            set stage data
          }
        } elseif {$stage eq "capture" && ![string match "clock *" $description]} {
          set capture_clock [expr {$time - $edge}]
        }
      }
    }
  }
  if {$launch_clock eq "" || $capture_clock eq "" || $edge eq ""} {
    say $text
    stop "can't read the clock side of the path report to [get_full_name $finish]"
  }

  # split the data path into clock-to-output, cells by kind and wire
  set kinds [dict create delay 0.0 buffer 0.0 logic 0.0 wire 0.0]
  set clock_to_output 0.0
  set stages {}
  set previous ""
  foreach point [get_property $end points] {
    set pin [$point pin]
    set time [ns [$point arrival]]
    if {[get_full_name $pin] eq $register} {
      continue
    }
    if {$previous eq ""} {
      set first [expr {$time - $launch_clock - [dict get $terms external_in]}]
      if {$direction eq "out"} {
        set clock_to_output $first
      } else {
        dict set kinds wire $first
      }
    } else {
      lassign $previous from before
      set delay [expr {$time - $before}]
      if {![$from is_top_level_port] && ![$pin is_top_level_port] && [$from instance] eq [$pin instance]} {
        set master [get_property [$pin instance] ref_name]
        if {[string match *dlygate* $master]} {
          set kind delay
        } elseif {[regexp {_(buf|inv)_} $master]} {
          set kind buffer
        } else {
          set kind logic
        }
        lappend stages [format "%s %.3f" $master $delay]
      } else {
        set kind wire
      }
      dict set kinds $kind [expr {[dict get $kinds $kind] + $delay}]
    }
    set previous [list $pin $time]
  }

  # each term as its share of slack
  set sign [expr {$check eq "setup" ? -1.0 : 1.0}]
  if {$check eq "setup"} {
    set budget [expr {$edge - [dict get $terms external_in] + [dict get $terms external_out]}]
    set clock [expr {$capture_clock - $launch_clock}]
  } else {
    set budget [expr {[dict get $terms external_in] - [dict get $terms external_out]}]
    set clock [expr {$launch_clock - $capture_clock}]
  }
  set row [dict create budget $budget clock $clock clock_to_output [expr {$sign * $clock_to_output}] \
    delay [expr {$sign * [dict get $kinds delay]}] buffer [expr {$sign * [dict get $kinds buffer]}] \
    logic [expr {$sign * [dict get $kinds logic]}] wire [expr {$sign * [dict get $kinds wire]}] \
    library [expr {-$sign * [dict get $terms library]}] uncertainty [expr {-$sign * [dict get $terms uncertainty]}] \
    crpr [expr {-$sign * [dict get $terms crpr]}]]
  set total 0.0
  dict for {key value} $row {
    set total [expr {$total + $value}]
  }
  set slack [ns [$end slack]]
  if {abs($total - $slack) > 0.002} {
    stop [format "the terms of the path to %s add up to %.4f ns, its slack is %.4f ns" [get_full_name $finish] $total $slack]
  }
  dict set row slack $slack
  dict set row launch_clock $launch_clock
  dict set row capture_clock $capture_clock
  dict set row stages $stages
  dict set row text $text
  return $row
}

# Pick the rows: the worst bit of each shown channel, then the worst bit of all
proc pick {paths bits_per_channel} {
  global shown
  set rows {}
  foreach channel $shown {
    set worst ""
    for {set bit 0} {$bit < $bits_per_channel} {incr bit} {
      set port [format "%s\[%d\]" [expr {$bits_per_channel > 1 ? "adc_data" : "adc_gain"}] \
        [expr {$channel * $bits_per_channel + $bit}]]
      if {![dict exists $paths $port]} {
        stop "no path at $port"
      }
      set slack [lindex [dict get $paths $port] 0]
      if {$worst eq "" || $slack < [lindex $worst 1]} {
        set worst [list $port $slack]
      }
    }
    lappend rows [list "ch $channel" [lindex $worst 0]]
  }
  set worst ""
  dict for {port entry} $paths {
    if {$worst eq "" || [lindex $entry 0] < [lindex $worst 1]} {
      set worst [list $port [lindex $entry 0]]
    }
  }
  regexp {\[(\d+)\]} [lindex $worst 0] -> index
  lappend rows [list "worst ch [expr {$index / $bits_per_channel}]" [lindex $worst 0]]
  return $rows
}

# a signed term, or a dash where it does not apply
proc term {value {applies 1}} {
  if {!$applies} {
    return "-"
  }
  set text [format %+.3f $value]
  if {$text eq "-0.000"} {
    set text +0.000
  }
  return $text
}

# print one table of rows
proc table {title paths bits_per_channel direction} {
  global mean
  say ""
  say $title
  say [format "  %-12s %-15s %6s %6s %6s | %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s = %6s" \
    row port ref reg reg-mn budget clock clk-q delay buffer logic wire check uncert crpr slack]
  set details {}
  foreach pair [pick $paths $bits_per_channel] {
    lassign $pair label port
    lassign [dict get $paths $port] slack register
    set row [breakdown [get_ports $port] $direction $register]
    set times [arrival $register]
    if {![llength $times]} {
      stop "no clock arrival at $register"
    }
    set offset [expr {([lindex $times 0] + [lindex $times 1]) / 2.0 - $mean}]
    lassign [expr {$direction eq "in" ? [list launch_clock capture_clock] : [list capture_clock launch_clock]}] reference_key register_key
    set input [expr {$direction eq "in"}]
    say [format "  %-12s %-15s %6.3f %6.3f %6s | %6.3f %6s %6s %6s %6s %6s %6s %6s %6s %6s = %6s" \
      $label $port [dict get $row $reference_key] [dict get $row $register_key] [term $offset] \
      [dict get $row budget] [term [dict get $row clock]] [term [dict get $row clock_to_output] [expr {!$input}]] \
      [term [dict get $row delay]] [term [dict get $row buffer]] [term [dict get $row logic]] \
      [term [dict get $row wire]] [term [dict get $row library] $input] [term [dict get $row uncertainty]] \
      [term [dict get $row crpr]] [term [dict get $row slack]]]
    lappend details $port $register $row
  }
  set listed {}
  foreach {port register row} $details {
    if {$port ni $listed} {
      say "    $port, register [regsub {/[^/]+$} $register {}]: [join [dict get $row stages] {, }]"
      lappend listed $port
    }
  }
  return $details
}

set direction_note [expr {$check eq "setup" ? "period less the external delay" : "minimum external delay"}]
say ""
say "Contributions to $check slack in ns; budget is the $direction_note, clock the register's arrival"
say "against the port's reference as timed, reg-mn the register's midpoint arrival less the mean."
say "Columns after budget are signed: a positive term adds slack."
set data_details [table "adc_data $check at $corner" $data_paths $sample_bits in]
set gain_details [table "adc_gain $check at $corner" $gain_paths 1 out]

# worst bit of every channel
say ""
say "Worst $check slack of each channel (ns), adc_data bits and adc_gain"
set line ""
for {set channel 0} {$channel < $channels} {incr channel} {
  set worst ""
  for {set bit 0} {$bit < $sample_bits} {incr bit} {
    set slack [lindex [dict get $data_paths "adc_data\[[expr {$channel * $sample_bits + $bit}]\]"] 0]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  append line [format "  %2d %6.3f %6.3f" $channel $worst [lindex [dict get $gain_paths "adc_gain\[$channel\]"] 0]]
  if {$channel % 4 == 3} {
    say $line
    set line ""
  }
}

# full reports of the rows
say ""
say "Path reports of the rows above"
foreach {port register row} [concat $data_details $gain_details] {
  puts $report [dict get $row text]
}
flush $report

say ""
say "risk_adc: $check at $corner complete, [dict size $data_paths] adc_data and [dict size $gain_paths] adc_gain paths"
close $report
exit 0
