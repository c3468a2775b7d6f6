# Power and static IR drop of the same layout at the slow corner; sign-off's own run takes them at typical.
# Run with --only power,ir and an --out of its own.
include = "signoff/drawknife_kf.toml"
name = "drawknife_kf"

[power]
corner = "slow_1p08V_125C"
