# CLOCK ARRIVALS
# A short log report of the tree as the flow sees it, with estimated wires: register latency and the SRAM clock pins'
# lead over the registers that drive them. Both corners are loaded here, so only late arrivals are used, which are
# the slow corner's, and the lead carries no OCV. check_clock_tree.tcl measures the lead on the final layout.
proc clock_report_arrival {pin min_max} {
  set value [get_property $pin arrival_${min_max}_rise]
  if {$value eq "" || ![string is double $value]} {
    return ""
  }
  return $value
}
set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
foreach clock {clk reg_clk} {
  set values {}
  foreach pin [get_pins [all_registers -clock $clock -edge_triggered -clock_pins]] {
    if {[lsearch -exact $sram_pins $pin] < 0} {
      set value [clock_report_arrival $pin max]
      if {$value ne ""} {
        lappend values $value
      }
    }
  }
  set values [lsort -real $values]
  puts [format "clock report: %s registers %d, latency min %.3f mean %.3f max %.3f ns" $clock [llength $values] \
    [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
}
foreach pin $sram_pins {
  set inputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input && name != A_CLK"]
  set earliest ""
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start is_register_clock]} {
      set value [clock_report_arrival $start max]
      if {$value ne "" && ($earliest eq "" || $value < $earliest)} {
        set earliest $value
      }
    }
  }
  set arrival [clock_report_arrival $pin max]
  if {$earliest eq "" || $arrival eq ""} {
    puts "clock report: [get_full_name $pin] has no arrival or no driving register"
  } else {
    puts [format "clock report: %s latency %.3f ns, early by %.3f ns" [get_full_name $pin] $arrival [expr {$earliest - $arrival}]]
  }
}
