# laypnr's tree builder spends skew on the data paths unless -max_skew bounds
# it. With a slew aim of 45 ps at the registers it built the slice's tree six
# levels deep, 255 to 280 ps, and hold repair then added 4,182 buffers. At
# 60 ps the same cells take five levels, 229 to 255 ps, and 2,921 buffers.
set clock_tree_options {-max_slew 60 -max_skew 40}
