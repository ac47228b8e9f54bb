# -----------------------------------------------------------------------------
# extraction_compare_flow_slack_unread.sed  Top summary with a decimal comma
# -----------------------------------------------------------------------------
# patches flow/winslow_iq/reports/mode_shift.txt
# fails extraction/winslow_iq/shift

/^shift  *fast  *hold /s/\([0-9]\)\.\([0-9]\)  /\1,\2  /
