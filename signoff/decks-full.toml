# The kit's main and extra rules, run once on each level's final layout before a release
[decks]
extra_rules = true
