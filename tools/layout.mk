# Layout tool options by stage

# Clock tree
# laypnr's -latency_as_skew builds the SRAM pins' latency from
# flow/sram_clock.tcl as skew. CTS_ARGS replaces CTS_CLUSTER_SIZE, so the
# cluster size is given again here.
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -latency_as_skew
