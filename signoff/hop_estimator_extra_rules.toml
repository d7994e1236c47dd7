# -----------------------------------------------------------------------------
# hop_estimator_extra_rules.toml: top-level DRC with the kit's extra rules
# -----------------------------------------------------------------------------
include = "signoff/hop_estimator_common.toml"

# Two of the extra-rule decks had not finished after 110 minutes on the
# top's GDS, so the tools' time-outs are doubled.
patience = 2

[decks]
extra_rules = true
