# skew and slew bounds of the tree builder. at a slew bound of 55 ps a trunk buffer of route-11b drove
# 47 fF at 75 ps of slew, and the core tree's insertion reached 381.9 ps at SS; at 45 ps it was 352.4 ps.
# a skew bound of 0 asks for no skew on purpose, so the builder spends none on data paths. at a bound
# of 20 ps it kept 49 ps back for skew on purpose (CTS-0911), which took the whole bound, and it padded
# the core tree to one latency with 2,872 buffers on route-13a's placement; at 0 it built 1,804, with
# 25 ps of skew before routing
set tool_cts_options {-max_skew 0 -max_slew 45}
