# skew and slew bounds of the tree builder; without a skew bound it spends skew on data paths.
# the bound is the tree's own, and routing added about 26 ps to it on the core tree. at a slew
# bound of 55 ps a trunk buffer of route-11b drove 47 fF at 75 ps of slew, and the core tree's
# insertion reached 381.9 ps at SS; at 45 ps it was 352.4 ps.
# a bound of 40 ps built a core tree of 1,804 buffers on route-13b against 2,872 at 20 ps, but
# its layout left lane 3 at -2.8 ps of hold at SS, which no class of port buffer mends
set tool_cts_options {-max_skew 20 -max_slew 45}
