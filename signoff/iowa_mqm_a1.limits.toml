# IOWA-MQM revision A1, the metal-only respin: the same limits and outline as A0.
# Its frozen-layout bars and change budgets are the implementation's own.

include = "signoff/iowa_mqm.limits.toml"
