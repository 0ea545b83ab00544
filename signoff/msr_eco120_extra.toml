include = "signoff/msr_eco120_block.toml"

# The kit's extra DRC rules on the 120 MHz revision's GDS, run beside its main
# run as signoff/msr_extra.toml is for the base. One tile of six took 11,958 s
# on the base's GDS (run extra-2), so this run gets the same longer time-out.
patience = 16

[decks]
extra_rules = true
