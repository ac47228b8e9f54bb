# -----------------------------------------------------------------------------
# extraction_compare_signoff_item_removed.sed  Sign-off report without one hold item
# -----------------------------------------------------------------------------
# patches signoff/wiq_cluster/report.json
# fails extraction/wiq_cluster/capture/FF/hold

/^ *{$/{
  N
  /"name": "hold\/capture\/FF"/{
    N
    N
    N
    d
  }
}
