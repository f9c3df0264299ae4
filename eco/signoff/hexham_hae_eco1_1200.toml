# The overflow-flag change on the released layout, at the 1.2 GHz grade's clocks: the core clock at 833 ps and
# the register clock divided from it.
include = ["signoff/hexham_hae_eco1_1200.limits.toml", "signoff/hexham_hae.power.toml", "signoff/hexham_hae_eco1.common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/hexham_hae_func.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/hexham_hae_shift.sdc"]

# the bench's clock follows its period_ns plusarg, so the workload runs at the grade's period and the
# power and drop are the grade's
[power]
workload = "test=workload +period_ns=0.833"
