include = "signoff/msr_block.toml"

[decks]
extra_rules = true
