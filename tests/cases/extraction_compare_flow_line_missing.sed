# -----------------------------------------------------------------------------
# extraction_compare_flow_line_missing.sed  Partition summary without its slow setup
# -----------------------------------------------------------------------------
# patches flow/wiq_cluster/reports/mode_mbist.txt
# fails extraction/wiq_cluster/mbist/SS/setup

/^mbist  *slow  *setup /d
