# The overflow-flag change on the released layout, at the specification's clocks: the core clock at 1.05 GHz
# (952 ps) and the register clock divided from it.
include = ["signoff/hexham_hae_eco1.limits.toml", "signoff/hexham_hae.power.toml", "signoff/hexham_hae_eco1.common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/hexham_hae_func.sdc"]
vars = { CORE_PERIOD_PS = "952" }

[[mode]]
name = "shift"
sdc = ["constraints/hexham_hae_shift.sdc"]
