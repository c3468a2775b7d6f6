# Unit gates of clk (the clock gates whose clock pin is reached from the port through buffers only): arrival at the
# gate's clock pin, buffers on the way (those named delaybuf_* are the tree builder's delay buffers), and the earliest
# and latest register arrival below each gate, at the slow corner on wires estimated from placement.
#   CHECK_ODB=tree-stage.odb TRIAL_SDC=constraints/func.sdc openroad -no_init -exit -threads 4 report_unit_gates.tcl
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_db $::env(CHECK_ODB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TRIAL_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
# walk from the port: buffers are followed, gates and registers end a walk
set queue [list [list [[$block findBTerm clk] getNet] 0 0]]
set gates {}
set ungated {}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net nbuf dlybuf
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    set inst [$it getInst]; set m [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $m] || [string match sg13g2_inv_* $m]} {
      set o [$inst findITerm X]; if {$o eq "NULL"} { set o [$inst findITerm Y] }
      if {[$o getNet] ne "NULL"} { lappend queue [list [$o getNet] [expr {$nbuf+1}] [expr {$dlybuf + [string match *delay* [$inst getName]]}]] }
    } elseif {[string match *lgcp* $m]} {
      lappend gates [list $inst $nbuf $dlybuf]
    } elseif {![string match RM_* $m] && ![string match *antenna* $m]} {
      lappend ungated [list $inst $nbuf $dlybuf [[$it getMTerm] getName]]
    }
  }
}
proc below {net} {
  # register clock pins below a net, through buffers and gates
  set out {}
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    set inst [$it getInst]; set m [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $m] || [string match *lgcp* $m] || [string match sg13g2_inv_* $m]} {
      foreach o [$inst getITerms] { if {[$o isOutputSignal] && [$o getNet] ne "NULL"} { lappend out {*}[below [$o getNet]] } }
    } elseif {![string match RM_* $m] && ![string match *antenna* $m]} {
      lappend out "[$inst getName]/[[$it getMTerm] getName]"
    }
  }
  return $out
}
foreach g $gates {
  lassign $g inst nbuf dly
  set pin [get_pins "[$inst getName]/CLK"]
  set a [get_property $pin arrival_max_rise]
  set regs [below [[$inst findITerm GCLK] getNet]]
  set arr [lsort -real [lmap r $regs { set v [get_property [get_pins $r] arrival_max_rise]; expr {[string is double -strict $v] ? $v : [continue]} }]]
  lassign [$inst getLocation] x y
  if {![string is double -strict $a]} { set a -1 }
  if {![llength $arr]} { set arr {-1} }
  puts [format "GATE %-60s at (%5.0f,%5.0f) clk %.3f after %2d buffers (%2d delay) regs %5d %.3f..%.3f" [$inst getName] [expr {$x/$dbu}] [expr {$y/$dbu}] $a $nbuf $dly [llength $arr] [lindex $arr 0] [lindex $arr end]]
}
set arr [lsort -real [lmap u $ungated { set v [get_property [get_pins "[[lindex $u 0] getName]/[lindex $u 3]"] arrival_max_rise]; expr {[string is double -strict $v] ? $v : [continue]} }]]
puts [format "UNGATED %d pins %.3f..%.3f buffers %s" [llength $ungated] [lindex $arr 0] [lindex $arr end] [lsort -unique -integer [lmap u $ungated { lindex $u 1 }]]]
puts "DIE [expr {[[$block getDieArea] xMax]/$dbu}] x [expr {[[$block getDieArea] yMax]/$dbu}]"
foreach b [$block getBTerms] { if {[$b getName] eq "clk"} { foreach p [$b getBPins] { set bb [$p getBBox]; puts "CLKPIN ([expr {[$bb xMin]/$dbu}],[expr {[$bb yMin]/$dbu}])" } } }
