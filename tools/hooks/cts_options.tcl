# skew and slew bounds of the tree builder; without a skew bound it spends skew on data paths
set tool_cts_options {-max_skew 30 -max_slew 55}
