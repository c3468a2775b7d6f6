# BUILDER'S DELAY CHAINS OUT
# The tree builder balances a gate's branch against deeper ones with chains of delay buffers (delaybuf_*). Each
# such buffer is bypassed and deleted: its loads go onto its input net. The skew balance (clock_skew.tcl) then delays
# the branches that are early against the new latest register, with small buffers at the highest net that can take
# it.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL"} {
    error "clock unchain: [$inst getName] is not connected"
  }
  set loads [lmap it [$out_net getITerms] { expr {[$it isInputSignal] ? $it : [continue]} }]
  odb::dbInst_destroy $inst
  foreach load $loads {
    $load disconnect
    $load connect $in_net
  }
  if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
    odb::dbNet_destroy $out_net
  }
  incr removed
}
puts "clock unchain: $removed delay buffers of the builder removed"
