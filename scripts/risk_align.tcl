# Alignment queue loop in the partition

set corner $::env(RISK_CORNER)
set out_dir $::env(RISK_OUT)
set channels $::env(RISK_PART_CHANNELS)

# The loop's registers in rtl/part_align_queue.sv and part_channel.sv. The add forms corrected
# from the entry that fill_pointer selects, fill_select, the one-hot tap, moves the sum back into
# that entry, and the pointers wrap through next(). The allocation closes the loop through the
# channel: the registered full stops the channel's load, and the load moves tail and sets
# buffer_valid. fill_q is named fill_ok in the netlist.
set loop {
  corrected      "fill_sum, the add of entry_cycle[fill_pointer] and the residual"
  entry_cycle    "release cycle of each entry, loaded from corrected[14:8] at fill_select"
  entry_fraction "fraction of each entry, loaded from corrected[7:0] at fill_select"
  entry_valid    "valid flag of each entry, gates the fill"
  entry_filled   "filled flag of each entry, set at fill_select"
  fill_ok        "fill_q, the registered fill"
  fill_select    "one-hot tap of the entry to fill, from fill_pointer"
  fill_pointer   "fill pointer, wraps through next()"
  head           "release pointer, wraps through next()"
  tail           "allocation pointer, wraps through next(); its entry takes part_channel's allocate_stamp"
  full           "queue full, registered from the next state, stops the channel's load"
  buffer_valid   "part_channel's one-entry buffer ahead of the divider, loaded with the allocation"
}

file mkdir $out_dir
set report [open [file join $out_dir align_${corner}.rpt] w]
set tag risk_align
set closing "risk_align: loop at $corner INCOMPLETE"
source [file join [file dirname [info script]] risk_common.tcl]

say "risk_align: alignment loop at $corner, partition alone, func"

# check every input first
set odb $::env(RISK_PART_ODB)
set spef $::env(RISK_PART_SPEF)
set sdc $::env(RISK_PART_SDC)
set libraries $::env(RISK_LIBERTY)
check_inputs [concat $libraries [list $odb $spef $sdc]]

# read the corner's cells, then the routed partition
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db $odb
say "risk_align: database read"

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
if {![llength [get_clocks -quiet clk_s]]} {
  stop "clock clk_s is not defined"
}
say "risk_align: parasitics and constraints read from $sdc"

# group the loop's registers by channel
set channels_found {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {![regexp {^g_(?:queue|channel)\[(\d+)\]\.u_(?:queue|channel)/([a-z_]+)[\[$]} $name -> channel group]} continue
  if {![dict exists $loop $group]} continue
  if {"clk_s" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    stop "$name is not clocked by clk_s"
  }
  set data ""
  foreach other [get_pins -of_objects [$pin instance]] {
    if {[string match */D [get_full_name $other]]} {
      set data $other
    }
  }
  if {$data eq ""} {
    stop "no D pin on [get_full_name [$pin instance]]"
  }
  dict set channels_found $channel 1
  lappend starts($channel) $pin
  lappend ends($channel) $data
  incr bits($channel,$group)
}
say "risk_align: loop registers in [dict size $channels_found] of $channels channels"
if {[dict size $channels_found] != $channels} {
  stop "loop registers in [dict size $channels_found] channels, $channels expected"
}
for {set channel 0} {$channel < $channels} {incr channel} {
  foreach group [dict keys $loop] {
    if {![info exists bits($channel,$group)]} {
      stop "channel $channel has no $group registers"
    }
  }
}

say ""
say "Loop registers of g_queue\[c\].u_queue and g_channel\[c\].u_channel, bits in channel 0"
dict for {group meaning} $loop {
  say [format "  %-15s %3d  %s" $group $bits(0,$group) $meaning]
}

# late clock arrival at the register that holds a pin
proc launch_arrival {pin} {
  foreach other [get_pins -of_objects [$pin instance]] {
    if {[get_property $other is_register_clock]} {
      set times [dict values [::clock_arrival::edges [lindex [$other vertices] 0] rise max]]
      if {[llength $times]} {
        return [ns [tcl::mathfunc::max {*}$times]]
      }
    }
  }
  stop "no clock arrival at the register of [get_full_name $pin]"
}

# Stages of a path: each cell with its delay, and the wire delay in total
proc stages {end} {
  set found {}
  set previous ""
  set wire 0.0
  foreach point [get_property $end points] {
    set pin [$point pin]
    set time [ns [$point arrival]]
    if {$previous eq "" && ![get_property $pin is_register_clock]} {
      # the path starts at the register output, so its clock to output counts from the late clock
      # arrival at the register
      lappend found [list [get_property [$pin instance] ref_name] [expr {$time - [launch_arrival $pin]}] \
        [get_full_name [$pin instance]]]
    } elseif {$previous ne ""} {
      lassign $previous from before
      if {[$from instance] eq [$pin instance] && [sta::pin_direction $pin] eq "output"} {
        lappend found [list [get_property [$pin instance] ref_name] [expr {$time - $before}] [get_full_name [$pin instance]]]
      } else {
        set wire [expr {$wire + $time - $before}]
      }
    }
    set previous [list $pin $time]
  }
  return [list $found $wire]
}

# worst loop path of each channel, and the worst path into the loop from anywhere
say ""
say "Worst setup path of each channel's loop at $corner (ns): start and end in the loop registers"
say [format "  %-3s %7s %6s %6s %6s %6s %6s %6s  %s" ch slack cells data clock setup credit into "start -> end"]
set period [get_property [get_clocks clk_s] period]
set worst ""
set rows {}
for {set channel 0} {$channel < $channels} {incr channel} {
  set into [lindex [find_timing_paths -to $ends($channel) -path_delay max] 0]
  if {$into eq ""} {
    stop "no setup path into the loop of channel $channel"
  }
  set into_slack [ns [$into slack]]
  set into_start [get_full_name [get_property $into startpoint]]
  set into_end [get_full_name [get_property $into endpoint]]
  set into_clock [get_name [get_property $into startpoint_clock]]
  set end [lindex [find_timing_paths -from $starts($channel) -to $ends($channel) -path_delay max] 0]
  if {$end eq "" || [$end is_unconstrained]} {
    stop "no constrained path within the loop of channel $channel"
  }
  set slack [ns [$end slack]]
  lassign [stages $end] cells wire
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  set setup [ns [$end margin]]
  set data $wire
  foreach cell $cells {
    set data [expr {$data + [lindex $cell 1]}]
  }
  set clock [expr {[ns [$end target_clk_delay]] - [launch_arrival [get_property $end startpoint]]}]
  set rest [expr {$slack - ($period - $data + $clock - $setup)}]
  regsub {^g_queue\[\d+\]\.u_queue/} $start {} start_short
  regsub {^g_queue\[\d+\]\.u_queue/} $finish {} finish_short
  regsub {^g_channel\[\d+\]\.} $start_short {} start_short
  regsub {^g_channel\[\d+\]\.} $finish_short {} finish_short
  say [format "  %-3d %+7.3f %6d %6.3f %+6.3f %6.3f %+6.3f %+6.3f  %s -> %s" $channel $slack [llength $cells] $data $clock $setup $rest \
    $into_slack $start_short $finish_short]
  lappend rows [list $channel $slack $start $finish $cells $wire $into_slack $into_start $into_end $into_clock]
  if {$worst eq "" || $slack < [lindex $worst 1]} {
    set worst [list $channel $slack $start $finish]
  }
}
say "  cells: cell stages from the launching register's clock pin; data: their delay with the wires; clock: capture less"
say "  launch clock arrival; credit: pessimism credit less uncertainty; into: worst setup slack into the loop registers"
say "  from any start. slack = period - data + clock - setup + credit"

# stages of each channel's path
say ""
say "Stages of each channel's worst loop path (cell, delay in ns; wire delay in total)"
foreach row $rows {
  lassign $row channel slack start finish cells wire
  say [format "  ch %d: %s; wire %.3f" $channel [join [lmap cell $cells {format "%s %.3f" [lindex $cell 0] [lindex $cell 1]}] ", "] $wire]
}
say ""
say "Worst path into the loop registers of each channel, from any start"
foreach row $rows {
  lassign $row channel slack start finish cells wire into_slack into_start into_end into_clock
  regsub {^g_queue\[\d+\]\.u_queue/} $into_end {} into_end
  regsub {^g_channel\[\d+\]\.} $into_end {} into_end
  say [format "  ch %d: %+.3f from %s (%s) to %s" $channel $into_slack $into_start $into_clock $into_end]
}

# full report of the worst channel's path
lassign $worst channel slack start finish
say ""
say [format "Worst loop path over the channels: channel %d, %+.3f ns" $channel $slack]
sta::redirect_string_begin
set failed [catch {
  report_checks -from [get_pins $start] -to [get_pins $finish] -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
} message]
set text [sta::redirect_string_end]
if {$failed || ![string match "*slack*" $text]} {
  stop "can't report the worst loop path: $message"
}
say $text
say "risk_align: loop at $corner complete, $channels channels"
close $report
exit 0
