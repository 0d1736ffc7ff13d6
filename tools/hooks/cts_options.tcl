# skew and slew bounds of the tree builder; without a skew bound it spends skew on data paths.
# the bound is the tree's own, and routing added about 26 ps to it on the core tree. at a slew
# bound of 55 ps a trunk buffer of route-11b drove 47 fF at 75 ps of slew, and the core tree's
# insertion reached 381.9 ps at SS; at 45 ps it was 352.4 ps
set tool_cts_options {-max_skew 20 -max_slew 45}
