# Top spare cells

# Reach in um of the farthest point of the north strip, spine and west margin from a cluster
export SPARE_REACH_UM = 28

# Read data registers of the AXI4-Lite port, which take clusters at a finer pitch within the margin of their span
export SPARE_BANK_REGISTERS = u_axil_registers.s_axil_rdata*
export SPARE_BANK_PITCH_UM = 10
export SPARE_BANK_MARGIN_UM = 10

# Grid points with no working flop within this distance in um take a cluster without flops
# The north strip's and the spine's east ends and the west margin's south half hold no registers. Spare flops there drew
# branches of the tree into them and spread the registers' clock 49.9 ps at SS (run top-23). At 30 um a point kept
# for a few flops at its edge still did (50.1 ps, run top-28); at 20 um, the cluster spacing, it is 39.5 ps (run
# top-29). Those points keep their gates, since leaving them out left port and repair buffers up to 157 um from a
# cluster (run top-30).
export SPARE_FLOP_REACH_UM = 20
