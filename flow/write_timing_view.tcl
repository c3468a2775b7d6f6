set corner $::env(VIEWS_CORNER)

# LIBRARIES AND DATABASE
read_liberty $::env(VIEWS_CELL_LIB)
read_db $::env(VIEWS_ODB)
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
  if {[[[ord::get_db] findMaster $master] isBlock]} {
    read_liberty $::env(VIEWS_SRAM_LIBS)/${master}_$::env(VIEWS_SRAM_CORNER).lib
  }
}

set unmodelled {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER" && [get_lib_cells -quiet [$master getName]] eq ""} {
    lappend unmodelled [$master getName]
  }
}
if {[llength $unmodelled]} {
  error "no Liberty at $corner for [join [lsort -unique $unmodelled]]"
}

# PARASITICS AND CONSTRAINTS
# The SPEF is read first, so that the port budgets count from the clock arrivals on extracted wires, and again after
# the SDC, since the timer keeps each net's reduced model from the first arrival, which a later set_load does not
# reach. The functional mode holds the test pins low, as in sign-off.
read_spef $::env(VIEWS_SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
read_spef $::env(VIEWS_SPEF)

# ANNOTATION
# A SPEF of another layout leaves loaded nets without parasitics. Drivers of no load are left out of the count: the
# tree builder's dummy loads and the unread address bits. A partly annotated driver is listed with its missing
# loads, indented one step further.
proc loads {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    return [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "driver $name is not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  return [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]]
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $annotation \
    -> unannotated unannotated_names partial partial_names]} {
  error "report_parasitic_annotation printed no driver counts"
}
set missing {}
foreach line [split "$unannotated_names\n$partial_names" "\n"] {
  if {[regexp {^ (\S+)$} $line -> name] && [loads $name]} {
    lappend missing $name
  }
}
puts "Unannotated drivers: $unannotated, partially annotated: $partial, of them with loads: [llength $missing]"
if {[llength $missing]} {
  error "$::env(VIEWS_SPEF) leaves loaded nets without parasitics: [lrange $missing 0 19]"
}

# TIMING MODEL
write_timing_model -library_name drawknife_kf_$corner -cell_name drawknife_kf $::env(VIEWS_LIB)

# MODEL CONTENTS
# A model without register arcs or clock pins was written from timing that never reached the registers.
set channel [open $::env(VIEWS_LIB)]
set model [read $channel]
close $channel
foreach kind {setup_rising hold_rising rising_edge} {
  if {![regexp "timing_type : $kind;" $model]} {
    error "$::env(VIEWS_LIB) has no $kind arc"
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    if {![regexp [format {pin\("%s"\) \{\s*direction : input;\s*clock : true;} $port] $model]} {
      error "$::env(VIEWS_LIB) has no clock pin $port"
    }
  }
}
