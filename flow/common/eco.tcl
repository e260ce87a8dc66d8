# Timing ECO on the routed block

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# constraints with the built tree, the flow's unless ECO_SDC names others
# The flow SDC leaves the scan controls free, so it times paths that no sign-off mode has.
set ::clock_tree_built 1
if {[info exists ::env(ECO_SDC)] && $::env(ECO_SDC) ne ""} {
  read_sdc $::env(ECO_SDC)
} else {
  read_sdc $::env(BITTERN_FLOW_SDC)
}
set_propagated_clock [all_clocks]

# Parasitics of the sign-off run when they are given, one file a corner, since sign-off
# scales the capacitance for its slow and fast corners; else the flow's own extraction
proc read_parasitics {} {
  if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    # With one corner loaded, as CORNERS=slow gives, the SPEF goes to the only corner
    foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
      if {[lsearch $::env(CORNERS) $corner] < 0} continue
      set spef $::env(ECO_SPEF_DIR)/$name.spef
      if {![file exists $spef]} {
        error "ECO: no parasitics $spef"
      }
      if {[llength $::env(CORNERS)] > 1} {
        read_spef -corner $corner $spef
      } else {
        read_spef $spef
      }
    }
    return "sign-off's extraction"
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  return "the flow's extraction"
}
set parasitics [read_parasitics]
puts "ECO: slack of [file tail $::env(ECO_SOURCE)] with $parasitics"
report_worst_slack -max
report_tns -max
report_worst_slack -min

# record every cell's master and place, so that the nets of changed cells can be found
# With ECO_BASELINE, the record is the one that eco_hold.tcl wrote before its own repair, so
# that the cells which that session added or moved are routed here too.
if {[info exists ::env(ECO_BASELINE)] && $::env(ECO_BASELINE) ne ""} {
  source $::env(ECO_BASELINE)
  set before $::eco_baseline
  puts "ECO: placement before the hold session read from [file tail $::env(ECO_BASELINE)], [dict size $before] cells"
} else {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

# hold cells in the reset tree, on request, with the nets they leave
# The removal runs ahead of the incremental global route, which stops with GRT-0703 when a
# buffer is removed under it.
# nets routed again besides those of changed cells
set reroute_nets {}
if {[info exists ::env(ECO_RESET_HOLDS)] && $::env(ECO_RESET_HOLDS)} {
  source $::env(BITTERN_ROOT)/flow/common/reset_holds.tcl
  foreach inst [$block getInsts] {
    if {[string match "hold*" [$inst getName]] && [reset_only $inst]} {
      foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} {
          lappend reroute_nets [[$term getNet] getName]
        }
      }
    }
  }
  remove_reset_holds
  foreach name $reroute_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# repair with the routes held, on the layer adjustments of the routing stages
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(BITTERN_ROOT)/flow/common/grt_setup.tcl
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use sg13g2_buf_1

# A buffer at every signal port whose net meets logic. The scan ports are joined after the
# flow has buffered its ports, so they had none. The edit is made in the database, because
# the timer's name lookup misses escaped bus names. Antenna diodes do not count as logic,
# and hold delay cells are buffers.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[$bterm getName] in $clock_ports} continue
  set logic {}
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {![string match "sg13g2_antenna*" [$master getName]]} {
      lappend logic [$master getName]
    }
  }
  set unbuffered [lsearch -all -inline -not -regexp $logic {^sg13g2_(buf|dlygate|clkbuf)}]
  if {[llength $logic] == 0 || [llength $unbuffered] == 0} continue
  set base [string map {[ _ ] _ \\ ""} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$base]
  set inner [odb::dbNet_create $block port_net_$base]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach term [$net getITerms] {
      $term disconnect
      $term connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner

    # Rename a driver net that carries the port's name, because the written netlist would
    # otherwise join it to the port and give the port two drivers (run T8, scan_out[28])
    if {[$net getName] eq [$bterm getName]} {
      $net rename port_driver_$base
    }
  }
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  puts "ECO: buffer at port [$bterm getName]"
}

# Partition outputs that run far
# A partition output is sized for the partition's own 10 fF port load, and a top net of
# 3.5 mm from u_part3 to u_config put 205 fF on it with 1.28 ns of slew (run T8, -1.20 ns).
# The resizer cannot rebuffer a net driven by a block pin (RSZ-0075), so with
# ECO_BLOCK_OUTPUT_BUFFER set, every block output whose net reaches farther than that many um
# gets a strong buffer beside its pin, and repair_design and repair_timing work on from there.
if {[info exists ::env(ECO_BLOCK_OUTPUT_BUFFER)] && $::env(ECO_BLOCK_OUTPUT_BUFFER) ne ""} {
  set reach [ord::microns_to_dbu $::env(ECO_BLOCK_OUTPUT_BUFFER)]
  set strong [[ord::get_db] findMaster sg13g2_buf_8]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match "RM_IHPSG13_*" [$master getName]]} continue
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal]} continue
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set box [$term getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set span 0
      set sinks {}
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend sinks [$other getBBox]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend sinks [$bterm getBBox]
      }
      foreach sink $sinks {
        set distance [expr {abs(([$sink xMin] + [$sink xMax]) / 2 - $x) + abs(([$sink yMin] + [$sink yMax]) / 2 - $y)}]
        if {$distance > $span} {
          set span $distance
        }
      }
      if {$span <= $reach} continue
      set base [string map {[ _ ] _ / _ . _ \\ ""} "[$inst getName]_[[$term getMTerm] getName]"]
      set buffer [odb::dbInst_create $block $strong block_buffer_$base]
      set inner [odb::dbNet_create $block block_net_$base]
      $term disconnect
      $term connect $inner
      [$buffer findITerm A] connect $inner
      [$buffer findITerm X] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr count
    }
  }
  puts "ECO: $count block outputs reaching over $::env(ECO_BLOCK_OUTPUT_BUFFER) um buffered beside their pins"
}

# SRAM outputs over their load limit
# No repair buffers a net that an SRAM drives, and with the diodes at the SRAM inputs the read
# data's nets grew: A_DOUT[16] of two SRAMs carried 71.8 fF against the pin's 64 at the slow
# corner (run S6, the partition's whole run). With ECO_MACRO_OUTPUT_CAP set, every SRAM output
# whose net loads it with more than that many pF on the parasitics read here gets a strong
# buffer beside its pin, which takes the net over.
if {[info exists ::env(ECO_MACRO_OUTPUT_CAP)] && $::env(ECO_MACRO_OUTPUT_CAP) ne ""} {
  set strong [[ord::get_db] findMaster sg13g2_buf_4]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match "RM_IHPSG13_*" [[$inst getMaster] getName]]} continue
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal]} continue
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
      set load [[get_nets -of_objects $pin] capacitance [sta::cmd_scene] max]
      if {$load * 1e12 <= $::env(ECO_MACRO_OUTPUT_CAP)} continue
      set base [string map {[ _ ] _ / _ . _ \\ ""} "[$inst getName]_[[$term getMTerm] getName]"]
      set buffer [odb::dbInst_create $block $strong macro_buffer_$base]
      set inner [odb::dbNet_create $block macro_net_$base]
      $term disconnect
      $term connect $inner
      [$buffer findITerm A] connect $inner
      [$buffer findITerm X] connect $net
      set box [$term getBBox]
      $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $buffer setPlacementStatus PLACED
      puts [format "ECO: SRAM output %s/%s loaded with %.1f fF, buffered beside its pin" \
        [$inst getName] [[$term getMTerm] getName] [expr {$load * 1e15}]]
      incr count
    }
  }
  puts "ECO: $count SRAM outputs over [expr {$::env(ECO_MACRO_OUTPUT_CAP) * 1e3}] fF buffered"
}

# Clock buffers over the fanout limit
# The tree builder left the root of the pclk tree, clkbuf_0_pclk, driving 16 buffers against the
# Liberty fanout limit of 8 (run T8, whole runs 1 and 2). With ECO_CLOCK_FANOUT set, each clock
# buffer that drives more loads than that gets a twin of the same cell on the same input net,
# and the twin takes the eastern half of the loads. Both halves then see one more buffer's worth
# of load at their common input only, so the tree's latency moves by the change in that net.
if {[info exists ::env(ECO_CLOCK_FANOUT)] && $::env(ECO_CLOCK_FANOUT) ne ""} {
  set count 0
  foreach inst [$block getInsts] {
    if {![string match "clkbuf_*" [$inst getName]]} continue
    set out [$inst findITerm X]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    set net [$out getNet]
    set loads {}
    foreach term [$net getITerms] {
      if {[$term getIoType] eq "INPUT"} {
        set box [$term getBBox]
        lappend loads [list [expr {[$box xMin] + [$box xMax]}] $term]
      }
    }
    if {[llength $loads] <= $::env(ECO_CLOCK_FANOUT)} continue
    set loads [lsort -integer -index 0 $loads]
    set half [expr {[llength $loads] / 2}]
    set twin [odb::dbInst_create $block [$inst getMaster] [$inst getName]_twin]
    set twin_net [odb::dbNet_create $block [$net getName]_twin]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm X] connect $twin_net
    foreach load [lrange $loads $half end] {
      set term [lindex $load 1]
      $term disconnect
      $term connect $twin_net
    }
    set location [$inst getLocation]
    $twin setLocation [lindex $location 0] [lindex $location 1]
    $twin setPlacementStatus PLACED
    lappend reroute_nets [$net getName]
    incr count
    puts "ECO: [$inst getName] drove [llength $loads] loads; [$twin getName] takes [expr {[llength $loads] - $half}] of them"
  }
  puts "ECO: $count clock buffers over a fanout of $::env(ECO_CLOCK_FANOUT) split"
}

# Clock delay in front of single registers
# After three rounds one path inside u_cluster stayed 0.013 ns short at the slow corner, and
# resizing alone reached -0.007 ns (run T8, eco4 trials). Its capture register,
# g_unit[2].u_unit/kept, had 1.10 ns of setup slack on every path it launches and 0.34 ns of hold
# at its D pin at the fast corner in both modes, on sign-off's parasitics. ECO_CLOCK_DELAY lists
# register and cell pairs: each register gets a buffer of that cell beside it in front of its
# clock pin, which moves its clock about 0.1 ns later at the slow corner. A register is named by
# a glob pattern that must match one instance, since make and the shell take its brackets and
# its dollar sign.
if {[info exists ::env(ECO_CLOCK_DELAY)] && $::env(ECO_CLOCK_DELAY) ne ""} {
  foreach {pattern cell} $::env(ECO_CLOCK_DELAY) {
    set found {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "ECO: [llength $found] registers match $pattern for a clock delay, not 1"
    }
    set register [lindex $found 0]
    set name [string map {\\ ""} [$register getName]]
    set clock_pin [$register findITerm CLK]
    set clock_net [$clock_pin getNet]
    set base [string map {[ _ ] _ / _ . _ \$ _ \\ ""} $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_delay_$base]
    set delayed [odb::dbNet_create $block clock_delay_net_$base]
    $delayed setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $delayed
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm X] connect $delayed
    set location [$register getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    lappend reroute_nets [$clock_net getName]
    puts "ECO: $cell in front of the clock pin of $name, on [$clock_net getName]"
  }
}

# Clock gate output driven by buffers (flow/common/gate_drive.tcl gives the reason). The hold
# session before this one (eco_hold.tcl) has timed the same chain and taken it out again.
if {[info exists ::env(ECO_CLOCK_GATE_BUFFER)] && $::env(ECO_CLOCK_GATE_BUFFER) ne ""} {
  source $::env(BITTERN_ROOT)/flow/common/gate_drive.tcl
  set chain [gate_drive_insert $block [lindex $::env(ECO_CLOCK_GATE_BUFFER) 0] \
    [lrange $::env(ECO_CLOCK_GATE_BUFFER) 1 end]]
  lappend reroute_nets [[dict get $chain net] getName]
  foreach net [dict get $chain nets] {
    lappend reroute_nets [$net getName]
  }
}

# Clock branch delay taken out
# The tree stage balanced the top's branches on placement estimates. Routed and extracted, the
# south strip's registers sat 0.4 ns after the rest of clk_s at the slow corner, and set the flat
# skew within clk_s at 0.680 ns (run T8, eco4). Taking one of the strip's 14 chain buffers out
# left 0.03 ns of setup on its adc_data sample registers and hold as it was, by sign-off's
# parasitics (eco4 trial). ECO_UNDELAY gives branches and counts: that many chain buffers in
# front of each branch root are taken out, and the net that then drives the root is routed again.
# The partitions' branch came out late too: in run S3 the flat skew from clk_h in the partitions
# to clk_s in u_cluster read 0.523 ns (u_part0/u_results to the captures of the results), with the
# partitions' clk_s 0.1 ns later than in run T8.
if {[info exists ::env(ECO_UNDELAY)] && $::env(ECO_UNDELAY) ne ""} {
  foreach {branch count} $::env(ECO_UNDELAY) {
    set root [$block findInst clk_${branch}_root]
    if {$root eq "NULL"} {
      error "ECO: no clock branch root clk_${branch}_root"
    }
    set head [$root findITerm A]
    for {set index 0} {$index < $count} {incr index} {
      set net [$head getNet]
      set buffer [[$net getFirstOutput] getInst]
      if {![string match "clk_${branch}_delay_*" [$buffer getName]]} {
        error "ECO: [$buffer getName] drives clk_${branch}_root, not a chain buffer"
      }
      set input [[$buffer findITerm A] getNet]
      $head disconnect
      $head connect $input
      puts "ECO: [$buffer getName] taken out, [$input getName] drives clk_${branch}_root"
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    lappend reroute_nets [[$head getNet] getName]
  }
}

# Gated branch delay taken out
# The partition's tree stage balanced each clk_h gate's branch to the mean clk_s arrival on
# placement estimates (flow/common/balance.tcl). Routed and extracted, the branches of g_gate[11]
# (g_lookup[3]) and g_gate[12] (u_results) sat late: flat on T8 eco5 with P10, the skew between
# clk_s and clk_h reached 0.529 ns at the slow corner against 0.5, from g_lookup[3] to a queue,
# with 0.073 ns the other way; g_gate[10] and g_gate[3] reached 0.468 ns. ECO_GATE_UNDELAY gives
# gate numbers and counts: that many balance buffers next to gate g_gate[N] are taken out, and
# the gate's output net is routed again. Each buf_2 stage is about 0.1 ns at the slow corner.
if {[info exists ::env(ECO_GATE_UNDELAY)] && $::env(ECO_GATE_UNDELAY) ne ""} {
  foreach {number count} $::env(ECO_GATE_UNDELAY) {
    set gate ""
    foreach inst [$block getInsts] {
      if {[string map {\\ ""} [$inst getName]] eq "g_gate\[$number\].u_gate/u_gate"} {
        set gate $inst
      }
    }
    if {$gate eq ""} {
      error "ECO: no clock gate g_gate\[$number\]"
    }
    set driven [[$gate findITerm GCLK] getNet]
    for {set index 0} {$index < $count} {incr index} {
      set buffer ""
      foreach term [$driven getITerms] {
        if {[string match "clk_balance_*" [[$term getInst] getName]]} {
          set buffer [$term getInst]
        }
      }
      if {$buffer eq ""} {
        error "ECO: g_gate\[$number\] drives no balance buffer after $index taken out"
      }
      set net [[$buffer findITerm X] getNet]
      foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
          $term disconnect
          $term connect $driven
        }
      }
      puts "ECO: [$buffer getName] taken out after g_gate\[$number\]"
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
    lappend reroute_nets [$driven getName]
  }
}

# Macro inputs driven over a long wire by a small buffer: the sign-off parasitics gave three
# SRAM data pins 0.62 to 0.98 ns of slew against 0.595 ns (run P8, eco2), which repair_design
# left as they were. With ECO_MACRO_SLEW set, each buffer or inverter that drives a macro input
# slower than that many ns is resized to the strength-4 cell of its kind, in place, and a pin
# behind any other driver gets a buffer of its own.
if {[info exists ::env(ECO_MACRO_SLEW)] && $::env(ECO_MACRO_SLEW) ne ""} {
  set resized {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {[$term getIoType] ne "INPUT" || $net eq "NULL"} continue
      if {[$net getSigType] in {POWER GROUND CLOCK}} continue
      set pin [get_pins [$inst getName]/[[$term getMTerm] getName]]
      set slew [get_property $pin slew_max_rise]
      set fall [get_property $pin slew_max_fall]
      if {$fall > $slew} {
        set slew $fall
      }
      if {$slew <= $::env(ECO_MACRO_SLEW)} continue
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq ""} {
        error "ECO: macro pin [get_full_name $pin] at [format %.3f $slew] ns has no driving cell"
      }
      set master [[$driver getMaster] getName]
      if {![regexp {^sg13g2_(buf|inv)_[12]$} $master -> kind]} {
        # Give the pin a strong buffer of its own beside it, because repair_design left such pins
        # over the limit: A_DIN[2] of two SRAMs at 0.62 ns behind sg13g2_buf_4 (run S11, step 18).
        set base [string map {[ _ ] _ / _ . _ \\ ""} "[$inst getName]_[[$term getMTerm] getName]"]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] macro_buffer_$base]
        set inner [odb::dbNet_create $block macro_net_$base]
        $term disconnect
        $term connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
        set box [$term getBBox]
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $buffer setPlacementStatus PLACED
        puts "ECO: macro pin [get_full_name $pin] at [format %.3f $slew] ns, driver $master, sg13g2_buf_4 beside the pin"
        continue
      }
      if {[lsearch $resized [$driver getName]] >= 0} continue
      replace_cell [get_cells [$driver getName]] sg13g2_${kind}_4
      lappend resized [$driver getName]
      puts "ECO: macro pin [get_full_name $pin] at [format %.3f $slew] ns, [$driver getName] $master to sg13g2_${kind}_4"
    }
  }
  puts "ECO: [llength $resized] drivers of macro inputs resized"
}

# slew and capacitance with room for sign-off's corners, then setup and hold
# With the flow SDC and both corners this session read slack worse than sign-off did (-0.40 ns
# where sign-off passed, run P8). ECO_TIMING = 0 keeps the ECO to the electrical repairs, and
# ECO_SDC with CORNERS = slow times it as sign-off's func mode does.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
if {$::env(ECO_TIMING)} {
  # ECO_SETUP_ARGS narrows the moves. A pin swap or a new buffer leaves the nets it touches
  # without parasitics in this session, so that a long net reads as free: after round 3 of the
  # top, whose repair had swapped pins on the path, this session read +0.11 ns where sign-off
  # read -0.057 ns on the same wires. A resized cell keeps its nets' parasitics.
  set setup_args {}
  if {[info exists ::env(ECO_SETUP_ARGS)]} {
    set setup_args $::env(ECO_SETUP_ARGS)
  }
  # Rebuffering cannot work in this session (runs/e1_eco_buffer_trees.rst). While a net has no
  # wire, repair_timing leaves the parasitics source unset and every buffer tree fails (RSZ-0075);
  # once every net has one, it builds the trees from global routes, but the router holds none
  # here, and a net whose driver shares a routing cell with a load stops the repair with RSZ-0074
  # (top round 3, u_config/_2078_). Loaded guides and a new global route both stopped it on other
  # nets. The repair is then made again by resizing only, which keeps every net as it was routed.
  if {[catch {repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$setup_args -verbose} \
         message]} {
    if {![string match *RSZ-0074* $message]} {
      error $message
    }
    puts "ECO: setup repair stopped with $message; repaired again by resizing only"
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup,sizedown \
      -skip_pin_swap -verbose
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}
detailed_placement
check_placement -verbose

# Cells that were added, resized or moved need new wires on every pin
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed $inst
  }
}
set nets [dict create]
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
foreach name $reroute_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set nets $name $net
  }
}
# Wires at off-track pins that an earlier round's router wrote stop the next round's router
# with DRT-1010 (a non-orthogonal wire; P8, round eco3, at SRAM pins and at ports): a point is
# lost where a path ends with an extension on such a pin. In every round after the first,
# the nets of ports and macro pins are routed again.
if {[info exists ::env(ECO_REROUTE_PIN_NETS)] && $::env(ECO_REROUTE_PIN_NETS)} {
  set pin_nets {}
  foreach bterm [$block getBTerms] {
    lappend pin_nets [$bterm getNet]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
      lappend pin_nets [$term getNet]
    }
  }
  set count 0
  foreach net $pin_nets {
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $nets [$net getName]]} {
      dict set nets [$net getName] $net
      incr count
    }
  }
  puts "ECO: $count more nets at ports and macro pins to route again"
}
# A net that the hold session made has neither a wire nor a guide, and the incremental route
# takes only the nets made or changed after it started: the 113 nets after the shift hold buffers
# at the trig_frame outputs were left without a route, and sign-off found them without parasitics
# (run S4, first attempt). Connecting a pin again did not put a net in the route (its timing
# session read "rerouting 0 nets"); a net made anew did. So each such net is made anew, under its
# own name, with its pins moved over.
set renewed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  } elseif {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    set fresh [odb::dbNet_create $block ${name}_eco_renewed]
    $fresh setSigType [$net getSigType]
    foreach term [$net getITerms] {
      $term disconnect
      $term connect $fresh
    }
    foreach term [$net getBTerms] {
      $term disconnect
      $term connect $fresh
    }
    odb::dbNet_destroy $net
    $fresh rename $name
    dict set nets $name $fresh
    incr renewed
  }
}
puts "ECO: [llength $changed] cells changed, [dict size $nets] nets to route again, $renewed of them made anew"

# route the changed nets
# The incremental route gave up with GRT-0232 on one block, so it falls back to new guides for
# every net, congestion allowed; the detailed router keeps the wires it has and resolves the rest.
if {[catch {global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt} message]} {
  puts "ECO: incremental route failed ($message), new guides for every net"
  global_route -allow_congestion -congestion_iterations 30 \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_full.rpt
}
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

# antennas on the new wires, as the routing stage repairs them
# ECO_ANTENNA_ROUNDS rounds at most (3 unless given); the T8 ECO left one net after three.
set antenna_rounds 3
if {[info exists ::env(ECO_ANTENNA_ROUNDS)] && $::env(ECO_ANTENNA_ROUNDS) ne ""} {
  set antenna_rounds $::env(ECO_ANTENNA_ROUNDS)
}
set rounds 0
while {[check_antennas] && $rounds < $antenna_rounds} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}

# every net routed again has a wire now
set open {}
dict for {name net} $nets {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open $name
  }
}
if {[llength $open]} {
  error "ECO: [llength $open] nets left without a wire after the route: [lrange $open 0 9]"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the database ahead of the extraction, which drops the router's minimum-area patches
# (P10: 46,072 Metal2 area faults at sign-off from a database written after it)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "ECO: slack after the repair, the flow's extraction"
report_worst_slack -max
report_tns -max
report_worst_slack -min
