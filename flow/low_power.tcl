# Settings of release 1.5, read after release 1.3's spare settings
# (flow/low_power.mk): release 1.4's function with the power changes,
# synthesized and laid out at release 1.0's periods.

# spare clusters
# the two clusters nearest the FIFO's write side each give one flop to
# clk_dmd, so that a metal-only change there has a flop in its own domain
set spare_dmd_clusters 2

# clock tree
# leaf clusters of sg13g2_buf_4 and a repeater every 600 um above them: on
# the release's scan database the smallest tree that keeps the clk_core mean
# and the east registers inside their budgets (the release's first run record)
set cts_sink_buffer sg13g2_buf_4
set cts_buffer_distance 600

# routed repair
# cells off the critical paths are downsized while every path keeps 1% of
# the period
set eco_recover_power 100
set eco_recover_margin 0.087

# placement
# the lanes' one clock gate drives over a thousand registers in four lanes,
# which put its subtree 0.9 ns deep and the rest of clk_core 0.6 ns later to
# match (the release's first run record), so it is cloned into gates of at
# most this many sinks, each beside its group
set gate_max_sinks 48
set gate_balance_tolerance 0.06
