# Whole sign-off of a routed layout: the configuration of CI plus the supply feed points, which
# flow/power_sources.py writes from the routed DEF (make power-sources). make signoff runs it on the
# ECO variant (-D variant=eco).
name = "hydroid_rxtl"
include = ["signoff/hydroid_rxtl.toml", "$build/power_sources.toml"]

[vars]
build = "build/hydroid_rxtl"
