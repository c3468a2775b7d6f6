# SRAM CLOCK GATES OFF THE TREE
# Each SRAM's clock pin is driven by its own clock gate. The gates are taken off the clock net before the tree is
# built, so that the tree builder neither buffers them nor balances them against the registers. sram_clock.tcl hangs
# them on an early branch of their own once the register tree stands (specification, Clocks, test and power).
set block [ord::get_db_block]
set ::sram_clock_gates {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm A_CLK]
  set gated_net [$clock_pin getNet]
  if {$gated_net eq "NULL"} {
    error "[$inst getName]: its clock pin is on no net"
  }
  set gate ""
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || [[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    error "[$inst getName]: its clock pin is not driven by a clock gate"
  }
  if {[llength [$gated_net getITerms]] != 2} {
    error "[$inst getName]: its gated clock net has loads other than the SRAM"
  }
  set gate_clock [$gate findITerm CLK]
  set clock_net [$gate_clock getNet]
  lappend ::sram_clock_gates [list [$gate getName] [$clock_net getName] [$inst getName]]
  $gate_clock disconnect
}
if {[llength $::sram_clock_gates] != 9} {
  error "found [llength $::sram_clock_gates] SRAM clock gates, where the design has nine"
}
puts "SRAM clock gates taken off the tree: [llength $::sram_clock_gates]"
