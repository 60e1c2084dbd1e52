# ECO on the kit update
include = ["signoff/layout-eco.toml"]

# DRC without the extra rules, as at a release of this size
[decks]
extra_rules = false
