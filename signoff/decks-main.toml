# The extra rules run on one core and take over an hour on a die this size, and the release bar
# leaves them out above 10,000 cells, so the main run has the kit's main rules only.
[decks]
extra_rules = false
