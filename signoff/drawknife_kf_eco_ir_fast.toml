# Power and static IR drop of the same layout at the fast corner; sign-off's own run takes them at typical.
# Run with --only power,ir and an --out of its own.
include = "signoff/drawknife_kf_eco.toml"
name = "drawknife_kf_eco"

[power]
corner = "fast_1p32V_m40C"
