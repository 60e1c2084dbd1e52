# Released kit with the kit's extra DRC rules and its density rules
include = ["signoff/layout.toml"]

[decks]
density = true
extra_rules = true
