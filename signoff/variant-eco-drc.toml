# ECO on the kit update with the kit's extra DRC rules and its density rules
include = ["signoff/layout-eco.toml"]

[decks]
density = true
extra_rules = true
