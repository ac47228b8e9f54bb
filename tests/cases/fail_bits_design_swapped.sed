# -----------------------------------------------------------------------------
# fail_bits_design_swapped.sed  Top's fail bus with partitions 1 and 2 swapped
# -----------------------------------------------------------------------------
# patches rtl/winslow_iq.sv
# fails fail_bit/16

s/cluster_fail\[2\], cluster_fail\[1\], cluster_fail\[0\], queue_fail}/cluster_fail[1], cluster_fail[2], cluster_fail[0], queue_fail}/
