# -----------------------------------------------------------------------------
# hop_estimator_density.toml: the top's DRC with the kit's density rules
# -----------------------------------------------------------------------------
# The block carries no metal or Activ fill, so sign-off's density rules are
# left out of the top's configuration; this variant runs them to measure
# what the chip's fill must make up (run 33).
include = "signoff/hop_estimator_common.toml"

[decks]
density     = true
extra_rules = false
