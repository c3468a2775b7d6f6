set block [ord::get_db_block]
set ::buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

# CLOCK DOMAINS
# A scan flop's clock is traced back through clock gates and buffers to its port.
proc clock_port {iterm} {
  while {[set net [$iterm getNet]] ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        lappend inputs $candidate
      }
    }
    set gate_clock [$inst findITerm CLK]
    if {[[$driver getMTerm] getName] eq "GCLK" && $gate_clock ne "NULL"} {
      set iterm $gate_clock
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return ""
    }
  }
  return ""
}

set domains [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    error "scan flop [$inst getName] is clocked from '$port', neither clk nor reg_clk"
  }
  dict lappend domains $port $inst
}

# PORT BUFFERS
# Each scan port keeps a buffer next to it, so that the long wire between the port and its chain lies inside the
# block, where the resizer repeats it. buffer_ports has already put one on every port that had a load, wherever
# the placer took it: on release 1.0 three scan outputs saw over 2 ns of slew at their pins.
proc port_point {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set inset [expr {10 * [$block getDbUnitsPerMicron]}]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  return [list $x $y]
}

proc buffer_near {block name net location} {
  set inst [odb::dbInst_create $block $::buffer_master [regsub -all {[][]} $name _]]
  [$inst findITerm A] connect $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc is_buffer {inst} {
  return [string match "sg13g2_buf_*" [[$inst getMaster] getName]]
}

proc input_net {block name} {
  set net [[$block findBTerm $name] getNet]
  set loads [$net getITerms]
  set location [port_point $block $name]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    [[lindex $loads 0] getInst] setLocation {*}$location
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  set inner [odb::dbNet_create $block [regsub -all {[][]} "${name}_buffered" _]]
  foreach load $loads {
    $load disconnect
    $load connect $inner
  }
  [[buffer_near $block "${name}_buffer" $net $location] findITerm X] connect $inner
  return $inner
}

proc drive_output {block name source} {
  set net [[$block findBTerm $name] getNet]
  set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
  if {[llength $drivers] != 1} {
    error "$name has [llength $drivers] drivers, where the RTL ties it low"
  }
  set driver [lindex $drivers 0]
  set inst [$driver getInst]
  set location [port_point $block $name]
  if {[is_buffer $inst]} {
    $inst setLocation {*}$location
    set input [$inst findITerm A]
    set tie [[lindex [lmap iterm [[$input getNet] getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getInst]
    $input disconnect
    $input connect $source
  } else {
    set tie $inst
    $driver disconnect
    [[buffer_near $block "${name}_buffer" $source $location] findITerm X] connect $net
  }
  if {![string match "sg13g2_tie*" [[$tie getMaster] getName]]} {
    error "$name is driven by [[$tie getMaster] getName], where the RTL ties it low"
  }
  set tie_net [[lindex [lmap iterm [$tie getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0] getNet]
  if {$tie_net eq "NULL"} {
    odb::dbInst_destroy $tie
  } elseif {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

# CHAIN ORDER
# Flops are ordered along a serpentine through horizontal bands of ten rows and cut into chains of even length.
# A flop whose Q feeds only the D of one flop on the same clock, such as a synchronizer's first stage, is followed
# by that flop, so that its output still reaches one flop alone, and it never ends a chain.
set ::band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc serpentine_key {inst} {
  lassign [$inst getLocation] x y
  set row [expr {$y / $::band}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

proc only_load {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"} {
    return [[lindex $loads 0] getInst]
  }
  return ""
}

set scan_enable [input_net $block scan_en]
set chain_plan [list clk $::env(SCAN_CHAINS_CLK) reg_clk $::env(SCAN_CHAINS_REG_CLK)]
set chain 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach {clock count} $chain_plan {
  set in_domain [dict create]
  foreach inst [dict get $domains $clock] {
    dict set in_domain $inst 1
  }
  set followers [dict create]
  set predecessors [dict create]
  foreach inst [dict get $domains $clock] {
    set next [only_load $inst]
    if {$next ne "" && [dict exists $in_domain $next]} {
      dict set followers $inst $next
      dict set predecessors $next $inst
    }
  }
  set sorted [lsort -command {apply {{a b} {
    lassign $a row_a x_a
    lassign $b row_b x_b
    expr {$row_a != $row_b ? $row_a - $row_b : $x_a - $x_b}
  }}} [lmap inst [dict get $domains $clock] { list {*}[serpentine_key $inst] $inst }]]
  set flops {}
  set placed [dict create]
  foreach pass {predecessors rest} {
    foreach entry $sorted {
      set inst [lindex $entry 2]
      if {[dict exists $placed $inst] || ($pass eq "predecessors" && [dict exists $predecessors $inst])} {
        continue
      }
      while {$inst ne "" && ![dict exists $placed $inst]} {
        lappend flops $inst
        dict set placed $inst 1
        set inst [expr {[dict exists $followers $inst] ? [dict get $followers $inst] : ""}]
      }
    }
  }
  set total [llength $flops]
  if {$total < $count} {
    error "$clock has $total scan flops, fewer than its $count chains"
  }
  set cuts {0}
  for {set part 1} {$part < $count} {incr part} {
    set cut [expr {$part * $total / $count}]
    while {$cut < $total && [dict exists $followers [lindex $flops [expr {$cut - 1}]]]} {
      incr cut
    }
    lappend cuts $cut
  }
  lappend cuts $total
  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $flops [lindex $cuts $part] [expr {[lindex $cuts [expr {$part + 1}]] - 1}]]
    if {[llength $members] == 0 || [dict exists $followers [lindex $members end]]} {
      error "chain $chain is empty or ends on a flop that feeds one flop alone"
    }

    # STITCHING
    set source [input_net $block "scan_in\[$chain\]"]
    foreach inst $members {
      foreach pin {SCE SCD} {
        if {[[$inst findITerm $pin] getNet] ne "NULL"} {
          [$inst findITerm $pin] disconnect
        }
      }
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm SCD] connect $source
      set output [$inst findITerm Q]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
      }
      set source [$output getNet]
      puts $report "$chain $clock [$inst getName]"
    }
    drive_output $block "scan_out\[$chain\]" $source
    puts "Scan chain $chain on $clock: [llength $members] flops"
    incr chain
  }
}
close $report
