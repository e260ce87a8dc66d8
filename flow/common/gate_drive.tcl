# Buffers after a clock gate, for the routed ECO sessions (eco_hold.tcl and eco.tcl)
#
# The top's tree stage put the root of the clk_q tree 1.0 mm from the clk_q gate, whose
# sg13g2_slgcp_1 then drove that wire alone: 1.15 ns through the gate and 0.52 ns through the
# root buffer behind its slow edge, at the slow corner on sign-off's parasitics (run S3, eco5).
# clk_q's registers sat 0.3 to 0.4 ns after the clk_s registers they exchange data with, and the
# flat skew between the two clocks read 0.767 ns against 0.5. ECO_CLOCK_GATE_BUFFER gives a gate,
# named by a glob pattern that must match one instance, and one or more cells: a chain of buffers
# of those cells beside the gate takes over the gate's output net, the last one driving it.
#
# A session that changes a net's driver has no parasitics for it: the long wire would then read as
# free, and the session would see clk_q some 0.35 ns (fast corner) too early. So, before the
# change, the session reads the reduced model of that wire as its own corner's sign-off parasitics
# give it to the gate (pi model and Elmore delays) and sets it on the last buffer's output. The
# short nets between the gate and the buffers stay without parasitics. On the fourth round's
# database at the fast corner this read clk_q 0.145 ns earlier with one sg13g2_buf_2; once that
# buffer was routed and extracted, sign-off's output hold at trig_frame[10], a clk_q register's
# port, moved by 0.121 ns (trial eco5c, run S4).

# the one instance whose name matches a glob pattern, the backslashes of escaped names left out
proc gate_drive_find {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "ECO: [llength $found] clock gates match $pattern for a buffer, not 1"
  }
  return [lindex $found 0]
}

# Insert the chain and carry the wire's model over. Returns a dict with the gate, the driven net,
# the buffers and the new nets, for gate_drive_remove.
proc gate_drive_insert {block pattern cells} {
  if {[llength $::env(CORNERS)] != 1} {
    error "ECO: the clock gate buffer's wire model needs a session of one corner, not $::env(CORNERS)"
  }
  if {![llength $cells]} {
    error "ECO: no cell given for the buffer after $pattern"
  }
  set gate [gate_drive_find $block $pattern]
  set gate_name [$gate getName]
  set output [$gate findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    error "ECO: $gate_name has no connected GCLK pin"
  }
  set gated_net [$output getNet]
  set gate_pin [get_pins $gate_name/GCLK]

  # the reduced wire model at the gate, as this session's parasitics give it
  report_dcalc -from [get_pins $gate_name/CLK] -to $gate_pin -digits 4
  set loads {}
  foreach term [$gated_net getITerms] {
    if {![$term isInputSignal]} continue
    lappend loads "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  set model [dict create]
  foreach rf {rise fall} {
    foreach min_max {min max} {
      set pi [sta::find_pi_elmore $gate_pin $rf $min_max]
      if {[llength $pi] != 3} {
        error "ECO: no wire model at $gate_name/GCLK ($rf, $min_max); are the parasitics read?"
      }
      dict set model pi $rf $min_max $pi
      foreach load $loads {
        set elmore [sta::find_elmore $gate_pin [get_pins $load] $rf $min_max]
        if {$elmore eq ""} {
          error "ECO: no Elmore delay from $gate_name/GCLK to $load ($rf, $min_max)"
        }
        dict set model elmore $load $rf $min_max $elmore
      }
    }
  }
  lassign [dict get $model pi rise max] c2 rpi c1
  puts [format "ECO: wire model at %s/GCLK: C2 %.1f fF, Rpi %.1f ohm, C1 %.1f fF, %d loads" \
    $gate_name [expr {$c2 * 1e15}] $rpi [expr {$c1 * 1e15}] [llength $loads]]

  # the chain, gate first
  set base [string map {[ _ ] _ / _ . _ \$ _ \\ ""} $gate_name]
  set location [$gate getLocation]
  set previous $output
  set buffers {}
  set nets {}
  set index 0
  foreach cell $cells {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} {
      error "ECO: no cell $cell for the clock gate buffer"
    }
    set buffer [odb::dbInst_create $block $master clock_gate_drive_${index}_$base]
    set local [odb::dbNet_create $block clock_gate_drive_net_${index}_$base]
    $local setSigType CLOCK
    $previous disconnect
    $previous connect $local
    [$buffer findITerm A] connect $local
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    set previous [$buffer findITerm X]
    lappend buffers $buffer
    lappend nets $local
    incr index
  }
  $previous connect $gated_net

  # the wire's model on the last buffer's output
  set last_pin [get_pins [[lindex $buffers end] getName]/X]
  foreach rf {rise fall} {
    foreach min_max {min max} {
      sta::set_pi_model_cmd $last_pin $rf $min_max {*}[dict get $model pi $rf $min_max]
      foreach load $loads {
        sta::set_elmore_cmd $last_pin [get_pins $load] $rf $min_max [dict get $model elmore $load $rf $min_max]
      }
    }
  }
  puts "ECO: $cells after $gate_name, driving [$gated_net getName]"
  return [dict create gate $gate net $gated_net buffers $buffers nets $nets model $model loads $loads]
}

# Take the chain out again and let the gate drive its net, as before gate_drive_insert
proc gate_drive_remove {chain} {
  set gate [dict get $chain gate]
  set output [$gate findITerm GCLK]
  $output disconnect
  foreach buffer [dict get $chain buffers] {
    odb::dbInst_destroy $buffer
  }
  foreach net [dict get $chain nets] {
    odb::dbNet_destroy $net
  }
  $output connect [dict get $chain net]
  # The reconnected net reads as free: the model goes back on the gate
  set gate_pin [get_pins [$gate getName]/GCLK]
  set model [dict get $chain model]
  foreach rf {rise fall} {
    foreach min_max {min max} {
      sta::set_pi_model_cmd $gate_pin $rf $min_max {*}[dict get $model pi $rf $min_max]
      foreach load [dict get $chain loads] {
        sta::set_elmore_cmd $gate_pin [get_pins $load] $rf $min_max [dict get $model elmore $load $rf $min_max]
      }
    }
  }
  puts "ECO: buffers after [$gate getName] taken out again"
}
