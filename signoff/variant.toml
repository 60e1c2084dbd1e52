# Released kit
include = ["signoff/layout.toml"]

# DRC without the extra rules, as at a release of this size
[decks]
extra_rules = false
