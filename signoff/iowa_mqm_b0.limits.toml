# IOWA-MQM revision B0, the next all-layer revision: A1's function laid out
# afresh in A0's outline, with A0's targets and a power target.

include = "signoff/iowa_mqm.limits.toml"

# power at the typical corner on the bench's workload run under A1's rules
# (plusargs +test=workload +a1), at the signed-off period: at most 45 mW,
# 15% below A0's 53.0 mW
[power]
workload = "+test=workload +a1"

[[goal]]
figure = "power_mw"
max = 45.0
