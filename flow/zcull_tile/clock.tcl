# Clock tree from the clk pin at the east end of the north edge. Low-threshold buffers keep
# the insertion short, and the skew bound keeps the port registers within the sign-off's
# 30 ps of the mean.
set cts_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer  BUFx12f_ASAP7_75t_L
set cts_max_skew     25
set cts_cluster_size 20
set cts_cluster_span 30

# hold margin of the block, for the few ps that flat timing at the top loses
set hold_margin      6
