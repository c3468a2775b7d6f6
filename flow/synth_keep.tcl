# CLOCK GATES AND SYNCHRONIZERS
# Their flops and kit cells are marked keep, so that no optimization removes a gate or a synchronizer stage.
# The frontend may rename a wrapper per instance (kf_sync$top.u_sync), so both forms are matched.
foreach wrapper {kf_clock_gate kf_sync kf_reset_sync} {
  select -assert-min 1 "${wrapper}" "${wrapper}\$*"
  foreach module [list $wrapper "${wrapper}\$*"] {
    setattr -set keep 1 "$module/t:\$*ff*" "$module/t:sg13g2_*"
  }
}
select -clear
