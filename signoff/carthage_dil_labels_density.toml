include = ["signoff/carthage_dil.limits.toml", "signoff/release_1_8.toml"]

# The kit's density rules on release 1.8's GDS. TopMetal2 is the chip's, so TM2.c stays in signoff/pending.
[decks]
density = true
# The release run's rule set: the kit's extra rules run in a drc run of their own.
extra_rules = false
