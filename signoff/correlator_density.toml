# -----------------------------------------------------------------------------
# correlator_density.toml: the partition's DRC with the kit's density rules
# -----------------------------------------------------------------------------
# The block carries no metal or Activ fill, so sign-off's density rules are
# left out of the partition's own configuration; this variant runs them to
# measure what the fill at the level above must make up (run 33).
include = "signoff/correlator.toml"

[decks]
density = true
