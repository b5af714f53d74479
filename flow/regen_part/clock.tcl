# Partition clock tree settings

# Build the tree from the kit's clock buffers, leaving out the weakest
set clock_tree_buffers [lrange $clock_buffers 1 end]
set clock_tree_root [lindex $clock_buffers end]

# Keep leaf clusters at 8 sinks
# Liberty's fanout limit of 8 binds clock nets too.
set clock_tree_cluster_size 8
set clock_tree_buffer_distance 100

# Clock the SRAMs ahead of their capture registers
# The advance shortens the macros' read path and covers part of their input
# hold, which reaches 1.04 ns on B_DIN at the slow corner.
set sram_clock_advance 0.3
set sram_clock_buffer sg13g2_buf_8

# Repair hold at both corners with a small margin
set hold_margin 0.06

# Aim 10% under each slew limit at global route
# The estimate leaves out coupling, which extraction adds on long buses.
set grt_slew_margin 10

# Let the tree builder balance gated and free branches with delay buffers
set clock_tree_options {}

# Balance no pair of clocks, as the partition has one
set balanced_clocks {}

# Drive each SRAM input from a buffer at its pin
# In route-5, 13 address and data pins broke their 0.595 ns slew limit at
# sign-off (worst A_ADDR[7] at 1.001 ns), on nets whose drivers stood in the
# channel's middle and whose routes entered the pin rows from afar.
set macro_input_buffer sg13g2_buf_4
set macro_input_distance 20
