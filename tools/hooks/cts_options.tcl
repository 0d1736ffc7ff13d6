# skew and slew bounds of the tree builder; without a skew bound it spends skew on data paths.
# the bound is the tree's own, and routing added about 26 ps to it on the core tree. at a slew
# bound of 55 ps a trunk buffer of route-11b drove 47 fF at 75 ps of slew, and the core tree's
# insertion reached 381.9 ps at SS; at 45 ps it was 352.4 ps.
# the builder keeps about 49 ps back for what legalizing and routing add (CTS-0911), which took up
# the whole of a 20 ps bound: on route-13a's placement it then padded the core tree to 2,872
# buffers, against 1,804 at 40 ps, which leaves the 60 ps limit 40 ps less the 26 ps of routing
set tool_cts_options {-max_skew 40 -max_slew 45}
