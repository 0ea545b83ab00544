include = "signoff/msr_eco120_block.toml"
patience = 4

# The kit's extra DRC rules take over two hours on this die and run beside the
# main run from signoff/msr_eco120_extra.toml, on the same GDS.
[decks]
extra_rules = false
