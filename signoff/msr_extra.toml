include = "signoff/msr_block.toml"

# The kit's extra DRC rules on the whole die. Two of the six tiles take over two
# hours each here, so this run gets a longer time-out than the main one.
patience = 16

[decks]
extra_rules = true
