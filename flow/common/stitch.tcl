# Scan chains by location

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAIN_COUNT)
set chain_first [expr {[info exists ::env(SCAN_CHAIN_FIRST)] ? $::env(SCAN_CHAIN_FIRST) : 0}]

# net of a port, made when the RTL leaves the port open
proc port_net {name} {
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    error "port $name not found"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}

# net on an output pin, made when nothing reads it yet
proc pin_net {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $term connect $net
  }
  return $net
}

# scan flops in snake order through horizontal bands; pclk flops apart when they get a chain of their own
set band [ord::microns_to_dbu 40.0]
set pclk_net "NULL"
if {[info exists ::env(SCAN_PCLK_CHAIN)]} {
  set pclk_net [[$block findBTerm pclk] getNet]
}
set keyed {}
set keyed_pclk {}
foreach inst [$block getInsts] {
  if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  if {$pclk_net ne "NULL" && [[$inst findITerm CLK] getNet] eq $pclk_net} {
    lappend keyed_pclk [list $row $along $inst]
  } else {
    lappend keyed [list $row $along $inst]
  }
}
proc snake {keyed} {
  set flops {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend flops [lindex $item 2]
  }
  return $flops
}
set flops [snake $keyed]
set total [llength $flops]
if {$total < $chain_count} {
  error "only $total scan flops for $chain_count chains"
}

# cut the order into chains of nearly equal length
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  lappend chains [expr {$chain_first + $chain}] [lrange $flops $first $last]
}
if {$pclk_net ne "NULL"} {
  if {![llength $keyed_pclk]} {
    error "no flops on pclk for scan chain $::env(SCAN_PCLK_CHAIN)"
  }
  lappend chains $::env(SCAN_PCLK_CHAIN) [snake $keyed_pclk]
}

# every flop shifts on scan_en, the pclk chain too
set enable [port_net scan_en]
foreach {chain members} $chains {
  foreach flop $members {
    [$flop findITerm SCE] connect $enable
  }
}

foreach {chain members} $chains {
  # A chain must not end on a synchronizer's first stage, so move such a flop inward
  set tail [lindex $members end]
  if {[string match "*stage1*" [$tail getName]] && [llength $members] > 1} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }

  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $members {
    [$flop findITerm SCD] connect $previous
    set previous [pin_net $flop Q]
  }

  # the last Q drives the scan output instead of the RTL's tie
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set old [$out_term getNet]
  if {$old ne "NULL"} {
    $out_term disconnect
    foreach term [$old getITerms] {
      if {[$term isOutputSignal] && [[[$term getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
        set tie [$term getInst]
        if {[llength [$old getITerms]] == 1} {
          odb::dbInst_destroy $tie
        }
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $out_term connect $previous
  puts "Scan chain $chain: [llength $members] flops"
}
