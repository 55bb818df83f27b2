# Top tree options

# Space the tree's wire buffers 45 um apart
# The tree builder balances its branches before the clock nets' wire repair
# adds buffers of 30 to 40 ps each, so a long branch ends late. With 60 um
# between buffers the f25443b top read -54.0 ps of setup at SS after the tree
# (41 endpoints), port registers up to 913.8 ps against a mean near 720 ps,
# and -94.7 ps after global route's repair. With 45 um the same placement read
# -24.4 ps after the tree (5 endpoints), port registers up to 824.0 ps, and
# -37.4 ps (12 endpoints) after global route's repair, at +2.2 ps worse hold
# at FF after the tree (-2.2 ps, repaired there). A spacing of 45 um with
# sink clusters of 40 um read -53.0 ps after the tree and was not kept.
set tree_options {-distance_between_buffers 45}
