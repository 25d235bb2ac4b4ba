# Cromarty-HARQ metal-only respin: the base revision's limits
include = "signoff/harq.limits.toml"
