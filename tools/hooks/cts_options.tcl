# skew and slew bounds of the tree builder; without a skew bound it spends skew on data paths.
# the bound is the tree's own, and routing added about 26 ps to it on the core tree
set tool_cts_options {-max_skew 20 -max_slew 55}
