set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set corner_libs [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
# Limits of the specification's Clock tree section: register skew on clk at the slow corner, tree net slew, the
# port registers and reset synchronizers against the mean arrival at every corner, and the SRAM lead at slow.
# The skew limit binds the frozen layout; the ECO's checks give CHECK_SKEW_LIMIT=- and report its skew.
set skew_slow [expr {[info exists ::env(CHECK_SKEW_LIMIT)] ? $::env(CHECK_SKEW_LIMIT) : 0.6}]
set skew_limit [dict create slow $skew_slow typ - fast -]
set tree_slew_limit [dict create slow 0.30 typ 0.30 fast 0.30]
set port_limit 0.5
set sram_limit [dict create slow 1.0 typ - fast -]
set failed 0

proc judge {name value limit direction} {
  set pass [expr {$limit eq "-" || ($direction eq "max" ? $value <= $limit : $value >= $limit)}]
  if {!$pass} {
    set ::failed 1
  }
  puts [format "CHECK %s %.3f %s %s" $name $value $limit [expr {$pass ? "PASS" : "FAIL"}]]
}

proc fail {name reason} {
  puts "CHECK $name - - FAIL ($reason)"
  exit 1
}

set check "sram_early_skew_${corner}_ns"
if {![dict exists $corner_libs $corner]} {
  fail $check "CHECK_CORNER is $corner, not slow, typ or fast"
}
if {$skew_slow ne "-" && ![string is double -strict $skew_slow]} {
  fail $check "CHECK_SKEW_LIMIT is '$skew_slow', not a number or -"
}
if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
  fail $check "no database: set CHECK_ODB to a readable .odb"
}
set project [file normalize [file join [file dirname [info script]] ..]]

# LIBRARIES AND DATABASE
lassign [dict get $corner_libs $corner] cell_lib sram_corner
# The standard cells are the flow platform's copies, which sign-off times with.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_lib.lib
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
read_db $::env(CHECK_ODB)

# CONSTRAINTS
# The functional mode holds the test pins low, as in sign-off.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# An extracted SPEF is used where one is given. Otherwise wires are estimated from placement, and the figures are estimates.
set spef_variable CHECK_SPEF_[string toupper $corner]
if {[info exists ::env($spef_variable)] && $::env($spef_variable) ne ""} {
  if {![file readable $::env($spef_variable)]} {
    fail $check "$spef_variable names $::env($spef_variable), which cannot be read"
  }
  read_spef $::env($spef_variable)
  set parasitics "extracted"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
report_wns > /dev/null

# CLOCK PINS
set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
if {[llength $sram_pins] != 9} {
  fail $check "found [llength $sram_pins] SRAM clock pins, where the design has nine"
}

proc arrival {pin min_max} {
  set value [get_property $pin arrival_${min_max}_rise]
  if {$value eq "" || ![string is double $value]} {
    fail $::check "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc summary {pins} {
  set values [lmap pin $pins { arrival $pin max }]
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [lindex $values 0] [expr {$total / [llength $values]}] [lindex $values end]]
}

# LATENCY AND SKEW
foreach clock {clk reg_clk} {
  set register_pins [get_pins [all_registers -clock $clock -edge_triggered -clock_pins]]
  set register_pins [lmap pin $register_pins { expr {[lsearch -exact $sram_pins $pin] >= 0 ? [continue] : $pin} }]
  if {[llength $register_pins] == 0} {
    fail $check "no register is clocked by $clock"
  }
  lassign [summary $register_pins] low mean high
  puts [format "  %s %s registers: %d clock pins, latency min %.3f mean %.3f max %.3f ns" \
    $corner $clock [llength $register_pins] $low $mean $high]
  judge clock_insertion_${clock}_${corner}_ns $high - max
  judge clock_skew_${clock}_${corner}_ns [expr {$high - $low}] [expr {$clock eq "clk" ? [dict get $skew_limit $corner] : "-"}] max
}
lassign [summary $sram_pins] low mean high
puts [format "  %s SRAM clock pins: latency min %.3f mean %.3f max %.3f ns" $corner $low $mean $high]

# PORT REGISTERS
# Registers that take an input port or drive an output port, and the first stages of the reset synchronizers, against
# the mean arrival of all registers of their clock.
set port_pins {}
foreach start [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  set cell [get_cells -of_objects $start]
  lappend port_pins {*}[get_pins -of_objects $cell -filter "is_register_clock"]
}
foreach start [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $start is_register_clock]} {
    lappend port_pins $start
  }
}
set reset_pins [get_pins -of_objects [get_cells -hierarchical *_reset.first_stage*] -filter "is_register_clock"]
if {[llength $reset_pins] != 2} {
  fail $check "found [llength $reset_pins] reset synchronizer first stages, where the design has two"
}
set port_pins [lsort -unique [concat $port_pins $reset_pins]]
set spread 0.0
set spread_pin ""
set counted 0
foreach clock {clk reg_clk} {
  set clock_pins [get_pins [all_registers -clock $clock -edge_triggered -clock_pins]]
  set clock_pins [lmap pin $clock_pins { expr {[lsearch -exact $sram_pins $pin] >= 0 ? [continue] : $pin} }]
  lassign [summary $clock_pins] - mean -
  foreach pin $port_pins {
    if {[lsearch -exact $clock_pins $pin] < 0} {
      continue
    }
    incr counted
    set offset [expr {abs([arrival $pin max] - $mean)}]
    if {$offset > $spread} {
      set spread $offset
      set spread_pin [get_full_name $pin]
    }
  }
}
if {$counted != [llength $port_pins]} {
  fail $check "[expr {[llength $port_pins] - $counted}] port registers are on neither clock"
}
puts [format "  %s port registers and reset synchronizers: %d, farthest %.3f ns from their clock's mean (%s)" \
  $corner $counted $spread $spread_pin]
judge clock_port_offset_${corner}_ns $spread $port_limit max

# TREE FANOUT AND SLEW
# The tree is traced from each clock port through buffers, inverters and clock gates. Fanout counts the input pins
# on each net of the tree, antenna diodes aside; slew is the worst transition at any input pin of the tree, clock
# pins included.
set block [ord::get_db_block]
set worst_fanout 0
set worst_fanout_net ""
set tree_pins {}
foreach port_name {clk reg_clk} {
  set queue [list [[$block findBTerm $port_name] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set loads 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [string match sg13g2_antenna* [[$inst getMaster] getName]]} {
        continue
      }
      incr loads
      lappend tree_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {$loads > $worst_fanout} {
      set worst_fanout $loads
      set worst_fanout_net [$net getName]
    }
  }
}
set worst_slew 0.0
set worst_slew_pin ""
foreach name $tree_pins {
  set pin [get_pins $name]
  set slew [get_property $pin slew_max]
  if {$slew ne "" && [string is double $slew] && $slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin $name
  }
}
puts [format "  %s tree: %d pins, worst fanout %d (%s), worst slew %.3f ns (%s)" $corner [llength $tree_pins] \
  $worst_fanout $worst_fanout_net $worst_slew $worst_slew_pin]
judge clock_tree_fanout_${corner} $worst_fanout 8 max
judge clock_tree_slew_${corner}_ns $worst_slew [dict get $tree_slew_limit $corner] max

# SRAM EARLY SKEW
# For each SRAM, the earliest clock arrival among the registers that drive its inputs, less the SRAM's latest clock
# arrival. Both carry the derates, and no common-path credit is taken, so the figure errs low.
set worst ""
foreach pin $sram_pins {
  set inst [get_cells -of_objects $pin]
  set inputs [get_pins -of_objects $inst -filter "direction == input && name != A_CLK"]
  set drivers {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start is_register_clock]} {
      lappend drivers $start
    }
  }
  if {[llength $drivers] == 0} {
    fail $check "no register drives [get_full_name $inst]"
  }
  set earliest [tcl::mathfunc::min {*}[lmap driver $drivers { arrival $driver min }]]
  set skew [expr {$earliest - [arrival $pin max]}]
  puts [format "  %s %s: %d driving registers, early by %.3f ns" $corner [get_full_name $inst] [llength $drivers] $skew]
  if {$worst eq "" || $skew < $worst} {
    set worst $skew
  }
}

judge $check $worst [dict get $sram_limit $corner] min
puts "  parasitics $parasitics"
exit $failed
