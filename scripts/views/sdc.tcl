# ============================================================================
# sdc.tcl : constraints of one mode as read on the routed macro
# ============================================================================

# The project's SDC finds its reference registers on the layout, so the
# hand-off copy is the timer's own reading of it: every port delay then
# names its reference pin, and no helper script is needed to read it.

source [file dirname [info script]]/corner.tcl

read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
source $::env(VIEWS_SDC)

set written $::env(VIEWS_OUT).tmp
write_sdc -no_timestamp -digits 4 $written
set in [open $written]
set body [read $in]
close $in
set out [open $::env(VIEWS_OUT) w]
puts $out "# [file tail $::env(VIEWS_OUT)] : $::env(VIEWS_SDC) as read on [file tail $::env(VIEWS_DB)] at the $::env(VIEWS_CORNER) corner"
puts $out "# Written by scripts/views/sdc.tcl"
puts -nonewline $out $body
close $out
file delete $written
