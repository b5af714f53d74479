# Top clock tree settings

# Build the tree from the kit's clock buffers, leaving out the weakest
set clock_tree_buffers [lrange $clock_buffers 1 end]
set clock_tree_root [lindex $clock_buffers end]

# Keep leaf clusters at 8 sinks
# Liberty's fanout limit of 8 binds clock nets too.
set clock_tree_cluster_size 8
set clock_tree_buffer_distance 100
