# CLOCK TREE
# The tree builder spends skew on data paths unless -max_skew bounds it. With
# no bound a partition of 3,300 registers came out 26 levels deep with 815 ps
# of skew. CTS_ARGS replaces the flow's own options, so the cluster size is
# repeated here and the buffer distance is left to the builder.
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew $(CTS_SKEW_LIMIT)
