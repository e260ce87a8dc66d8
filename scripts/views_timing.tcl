# Port slacks of the top, flat or through its view

set kind $::env(VIEWS_KIND)
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)
set inputs {adc_data* fcmd* psel penable pwrite paddr* pwdata*}
set outputs {adc_gain* trig_frame* trig_phase prdata* pready pslverr}

proc say {text} {
  global kind corner
  puts "views_timing: $kind $corner: $text"
  flush stdout
}

proc stop {text} {
  say "ERROR $text"
  exit 1
}

foreach name {VIEWS_LIBERTY VIEWS_SDC} {
  foreach file $::env($name) {
    if {![file readable $file] || [file size $file] == 0} {
      stop "missing or empty input $file"
    }
  }
}

# read the corner's cells
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
}
foreach liberty $::env(VIEWS_LIBERTY) {
  read_liberty $liberty
}

# read the routed top, or the wrapper around the view
if {$kind eq "view"} {
  read_verilog $::env(VIEWS_WRAPPER)
  link_design bittern_chip
  if {[llength [get_cells -quiet u_top]] != 1 || [get_property [get_cells u_top] ref_name] ne "bittern_top"} {
    stop "the wrapper holds no bittern_top from the view"
  }
} else {
  read_db $::env(VIEWS_ODB)
  set spef $::env(VIEWS_SPEF)
  if {![file readable $spef] || [file size $spef] == 0} {
    stop "missing or empty input $spef"
  }

  # Read the SPEF with the divider it declares, as sign-off does, since its hierarchical names use '|'
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

# constraints
set ::clock_tree_built 1
foreach sdc $::env(VIEWS_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The views are written without derates, so time the flat top without them too
if {$kind ne "flat"} {
  unset_timing_derate
}
if {[info exists ::env(VIEWS_BUDGETS)]} {
  source $::env(VIEWS_BUDGETS)
}
say "clocks: [lsort [lmap clock [all_clocks] {get_name $clock}]]"

# worst slack of one port and edge, or none when no path is timed
proc worst {port side direction edge} {
  set option [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
  set slack ""
  foreach path [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return [expr {$slack eq "" ? "none" : [format %.4f $slack]}]
}

# The view keeps one clock-to-output delay for each edge, the late one, so its output hold is met
# at the late arrival. Give the flat hold slack with the late arrival of the same edge too, which
# the view's hold slack should match.
proc late_hold {port edge} {
  set slack ""
  foreach path [find_timing_paths -${edge}_to $port -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    if {$slack eq "" || [$path slack] < $slack} {
      set slack [$path slack]
      set early [$path data_arrival_time]
    }
  }
  if {$slack eq ""} {
    return none
  }

  # A later search frees the paths of this one, so their figures are kept above
  set late ""
  foreach path [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    if {$late eq "" || [$path data_arrival_time] > $late} {
      set late [$path data_arrival_time]
    }
  }
  if {$late eq ""} {
    return none
  }
  return [format %.4f [sta::time_sta_ui [expr {$slack + $late - $early}]]]
}

# Time each edge at the port on its own, since the view holds an arc for each and the worst edge
# would hide an error on the other
proc slacks {file label} {
  global inputs outputs
  set count 0
  foreach {direction patterns} [list input $inputs output $outputs] {
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        puts $file "$label $name setup_$edge [worst $port max $direction $edge]"
        puts $file "$label $name hold_$edge [worst $port min $direction $edge]"
        if {$label eq "written" && $direction eq "output"} {
          puts $file "$label $name late_hold_$edge [late_hold $port $edge]"
        }
      }
      incr count
    }
  }
  return $count
}

# time the ports
set file [open $out w]
set count [slacks $file $kind]
say "$count ports timed"

# Note each clock's reference register and its arrival, midway between early and late, which the
# other sessions add to the budgets in place of the reference pin; then time once more without
# the derates to split their share from that of the drivers and references.
if {$kind eq "flat"} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    set pin $::clock_arrival::chosen($key)
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock]} {
      stop "no arrival of $clock at $label"
    }
    set arrival [sta::time_sta_ui [lindex [dict values [dict get $times $clock]] 0]]
    puts $file "reference $clock $label [format %.4f $arrival]"
    say "reference of $clock: $label at [format %.4f $arrival] ns"
  }
  write_sdc -no_timestamp $::env(VIEWS_WRITTEN_SDC)
  unset_timing_derate
  slacks $file underated
  say "timed again without derates"
}
close $file
say finished
