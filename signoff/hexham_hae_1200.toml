# The 1.2 GHz grade of the same layout: the core clock at 833 ps and the register clock divided from it. Every
# other bar is the specification's level's.
include = ["signoff/hexham_hae_1200.limits.toml", "signoff/hexham_hae.power.toml", "signoff/hexham_hae.common.toml"]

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
