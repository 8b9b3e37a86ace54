# ============================================================================
# liberty.tcl : Liberty view of the routed macro in one mode and corner
# ============================================================================

source [file dirname [info script]]/corner.tcl
source [file dirname [info script]]/boundary.tcl

set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set stem $::env(VIEWS_SCRATCH)/aru_${mode}_$corner
read_view_constraints $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

# The tool's model gives the pins, their capacitance and the clock insertion
# arcs. Its checks and delay tables are replaced: the checks by arcs measured
# with the derates of the constraints, because a derate at the chip does not
# reach a check arc, and the tables by the routed macro's own delays at each
# input slew and load, without derates, because the chip's derates act on
# them as on any cell arc. The arcs are measured first, since the model
# leaves the port loads untimed until the parasitics are read again.
write_boundary $stem.arcs.tsv

# Input slews: the ideal edge, then the kit's cell-table points up to
# 0.33 ns. The timer extends the kit's first segment (18.6 to 96.6 ps)
# linearly down to 0, so the input cells are linear between these points.
set slews {0 0.0966 0.174 0.3294}
write_check_sweep $stem.checks.tsv [lrange $slews 1 end]
write_timing_model -library_name aru_${mode}_$corner -cell_name aru $stem.model.lib

unset_timing_derate
write_output_sweep $stem.sweep.tsv {0.001 0.005 0.010 0.020 0.050 0.100 0.200} $slews $::env(VIEWS_SPEF)

set status [catch {exec python3 [file dirname [info script]]/liberty.py $stem.model.lib $stem.arcs.tsv \
    $stem.checks.tsv $stem.sweep.tsv $::env(VIEWS_LIB) \
    "aru in mode $mode at $corner, from [file tail $::env(VIEWS_DB)], [file tail $::env(VIEWS_SPEF)] and [file tail $::env(VIEWS_SDC)], written by scripts/views/liberty.tcl"} message]
puts $message
if {$status} {
    exit 1
}
