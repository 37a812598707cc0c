# ==============================================================================
# scan_flush.tcl    Chain lengths for the scan flush testbench
# ==============================================================================

set chain_count 8

# ------------------------------------------------------------------------------
# Chain definition
# ------------------------------------------------------------------------------
lassign $argv chain_file
if {$chain_file eq "" || ![file readable $chain_file]} {
  puts stderr "scan flush: no chain file '$chain_file'"
  exit 1
}
set channel [open $chain_file r]
set lengths [dict create]
while {[gets $channel line] >= 0} {
  if {[scan $line "chain %d %s %s %d" index in_port out_port length] == 4} {
    if {$in_port ne "scan_in\[$index\]" || $out_port ne "scan_out\[$index\]"} {
      puts stderr "scan flush: chain $index runs from $in_port to $out_port"
      exit 1
    }
    dict set lengths $index $length
  }
}
close $channel

# ------------------------------------------------------------------------------
# Plusargs
# ------------------------------------------------------------------------------
if {[dict size $lengths] != $chain_count} {
  puts stderr "scan flush: $chain_file defines [dict size $lengths] chains, not $chain_count"
  exit 1
}
for {set index 0} {$index < $chain_count} {incr index} {
  if {![dict exists $lengths $index]} {
    puts stderr "scan flush: $chain_file has no chain $index"
    exit 1
  }
}
dict for {index length} $lengths {
  puts "+length$index=$length"
}
