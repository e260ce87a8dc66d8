# Scan flops

# Swap the flops for their scan twins here, because scan_replace crashes once the grid is built
scan_replace

# fail on any plain flop left
set plain {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "sg13g2_df*" [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  error "[llength $plain] flops without scan: [lrange $plain 0 9]"
}
puts "Scan: every flop is a scan flop"
