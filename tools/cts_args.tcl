# ---------------------------------------------------------------------------
# cts_args.tcl : laypnr tree builder options beyond the ORFS variables
# ---------------------------------------------------------------------------

# CTS_ARGS replaces the flow's own flags, so they are repeated here. The
# skew limit keeps laypnr's tree builder from spending skew on data paths,
# which left 0.6 ns between the gated and free branches of a clock.
set ::env(CTS_ARGS) [list \
  -distance_between_buffers     $::env(CTS_BUF_DISTANCE) \
  -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -max_skew                     $::env(CTS_SKEW_LIMIT)]
