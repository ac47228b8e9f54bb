# -----------------------------------------------------------------------------
# chain_order_top_segment_short.tcl  Partition order file one flop short
# -----------------------------------------------------------------------------

set case_fails order/segments

# The top reads a copy of the partition's order file in which chain 4 has
# lost its last flop, as after a partition change that the top's view never
# saw.
set short [file rootname $::env(CHAINS_OUT)]_partition.txt
set source [open $::env(PARTITION_CHAINS)]
set copy [open $short w]
set lines [split [string trimright [read $source] \n] \n]
close $source
foreach line $lines next [lrange $lines 1 end] {
  if {[regexp {^chain 4 (\S+) (\S+) length (\d+) (.*)$} $line -> in out length rest]} {
    set line "chain 4 $in $out length [expr {$length - 1}] $rest"
    set chain 4
  } elseif {[regexp {^chain } $line]} {
    set chain {}
  }
  if {[info exists chain] && $chain eq "4" && $next eq "end" && [string match "  flop *" $line]} {
    continue
  }
  puts $copy $line
}
close $copy
set ::env(PARTITION_CHAINS) $short
