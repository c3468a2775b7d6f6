read_db $::env(VIEWS_ODB)

# ABSTRACT
# Every layer that the block uses is blocked over the whole outline, so the integrating design routes over the block
# only on layers that it leaves free.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# NETLISTS
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fill_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $fill_masters $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $fill_masters $::env(VIEWS_POWER_NETLIST)
