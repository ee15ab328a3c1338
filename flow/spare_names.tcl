# Names of the spare cells, for the spares stage and the checks

# Cluster NN holds the cells spare_NN_KIND, its tie cells among them, and the tie nets
# spare_NN_lowK, so one pattern finds every spare cell and net.
set spare_prefix spare
set spare_cluster ${spare_prefix}_%02d
set spare_pattern ${spare_prefix}_*
set spare_flop_pattern ${spare_prefix}_*_flop
