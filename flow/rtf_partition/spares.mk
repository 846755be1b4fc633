# Partition spare cells

# Reach in um of the farthest point of the logic area from a cluster
# The partition's 1% area floor binds before its 30 um reach: 24 um gives 20 clusters, 1.2% of its own cells.
export SPARE_REACH_UM = 24

# Register banks that take clusters at a finer pitch, none in the partition
export SPARE_BANK_REGISTERS =
export SPARE_BANK_PITCH_UM = 10
export SPARE_BANK_MARGIN_UM = 10

# Grid points with no working flop within this distance in um take no spare flops, none in the partition
export SPARE_FLOP_REACH_UM =
