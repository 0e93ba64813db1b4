# laypnr's tree builder spends skew on the data paths unless -max_skew bounds
# it. At 30 ps the bound could not be met and the slice clock pins came out
# 44 ps apart; at 60 ps they were within 14 ps of each other.
set clock_tree_options {-max_skew 60}

# Repair after the tree gets the same price of area as on the global routes:
# the spine is 85% free.
set_opt_config -area_per_period 20
