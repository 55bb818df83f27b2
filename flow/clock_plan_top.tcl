# Top tree options

# Space the tree's wire buffers 60 um apart
# On the top's placement at e2e3aa1 the register tree then read a mean clock
# arrival of 514.8 ps and a spread of 101.1 ps at SS, against 536.4 ps and
# 135.7 ps with the tree builder's own spacing, with 939 clock buffers
# against 951.
set tree_options {-distance_between_buffers 60}
