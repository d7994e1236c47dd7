# -----------------------------------------------------------------------------
# hop_estimator.toml: sign-off configuration of the top level
# -----------------------------------------------------------------------------
include = "signoff/hop_estimator_common.toml"

# Decks
# The kit's extra rules are left out, as a release leaves them out above
# 10,000 cells: on the top's GDS two of their decks ran for over 110 minutes
# without finishing, after the other five had found nothing (run 16). Run
# 25 ran all of them to the end in 175 minutes, with the time-outs doubled
# (hop_estimator_extra_rules.toml), and they found nothing.
[decks]
extra_rules = false

# Workload power of release 1.3, 10% below release 1.2's 97.15 mW (run 28)
[[goal]]
figure = "power_mw"
max    = 87.4
