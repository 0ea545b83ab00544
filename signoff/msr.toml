include = "signoff/msr_block.toml"
patience = 4

# The kit's extra DRC rules take over two hours on this die, and a release run
# leaves them out above 10,000 cells. They run on the same GDS from
# signoff/msr_extra.toml, whose result is reported beside this one.
[decks]
extra_rules = false
