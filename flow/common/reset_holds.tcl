# Hold cells in the reset tree

# With both corners loaded, the timer gives clk_q at the fast corner the slow corner's delay up to
# its gate, about 0.9 ns late, and hold repair then puts delay cells into the reset tree for removal
# at the clk_q registers. They cost the slow corner's recovery and the partitions' rst_n about 1.5 ns,
# while removal holds without them one corner at a time. Take out every hold cell whose loads are
# all reset pins.
proc reset_only {inst} {
  set pending [list $inst]
  while {[llength $pending]} {
    set pending [lassign $pending inst]
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getIoType] ne "OUTPUT" || [$term getNet] eq "NULL"} continue
      foreach load [[$term getNet] getITerms] {
        if {[[$load getMTerm] getIoType] ne "INPUT"} continue
        set next [$load getInst]
        set master [$next getMaster]
        if {[regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
          lappend pending $next
        } elseif {!([$master isBlock] && [[$load getMTerm] getName] eq "rst_n")
                  && [[$load getMTerm] getName] ne "RESET_B"} {
          return 0
        }
      }
    }
  }
  return 1
}

proc remove_reset_holds {} {
  set reset_holds {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "hold*" [$inst getName]] && [reset_only $inst]} {
      lappend reset_holds [$inst getName]
    }
  }
  puts "Reset tree: [llength $reset_holds] hold cells removed ([join $reset_holds {, }])"
  if {[llength $reset_holds]} {
    remove_buffers {*}$reset_holds
  }
  return [llength $reset_holds]
}
