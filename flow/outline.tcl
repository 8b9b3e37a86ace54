# ============================================================================
# outline.tcl : L-shaped die and core from the scan-replaced area
# ============================================================================

# Bounding box 1.6:1 with a south-west notch of 30% of the width and 40% of
# the height. The box height was set at RTL freeze, where the scan-replaced
# cells plus the SRAMs filled 53% of the core L, and is a limit since.

set aspect        1.6
set notch_width   0.30
set notch_height  0.40
set row_height    3.78
set site_width    0.48
set margin_x      7.68
set margin_y      7.56

# ----------------------------------------------------------------------------
# Area after scan replacement
# ----------------------------------------------------------------------------

set db [ord::get_db]
set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    # The floorplan step removes the buffers from synthesis before it counts
    if {[string match sg13g2_buf_* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regsub {^sg13g2_(dfrbp)} [$master getName] {sg13g2_s\1} scan_name]} {
        set scan_master [$db findMaster $scan_name]
        set scan_area [expr {$scan_area + [ord::dbu_to_microns [$scan_master getWidth]] \
            * [ord::dbu_to_microns [$scan_master getHeight]] - $area}]
    }
}

proc snap {value grid} {
    return [format %.2f [expr {ceil($value / $grid) * $grid}]]
}

set height [format %.2f $::env(ARU_BOX_HEIGHT)]
set width  [snap [expr {$aspect * $height}] $site_width]
set notch_x [snap [expr {$notch_width * $width}] $site_width]
set notch_y [snap [expr {$notch_height * $height}] $row_height]

# ----------------------------------------------------------------------------
# Polygons, counter-clockwise from the notch corner on the south edge
# ----------------------------------------------------------------------------

set ::env(DIE_AREA) [list \
    $notch_x 0 $width 0 $width $height 0 $height 0 $notch_y $notch_x $notch_y]

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$width - $margin_x}]
set core_y1 [expr {$height - $margin_y}]
set core_notch_x [expr {$notch_x + $margin_x}]
set core_notch_y [expr {$notch_y + $margin_y}]
set ::env(CORE_AREA) [list \
    $core_notch_x $core_y0 $core_x1 $core_y0 $core_x1 $core_y1 $core_x0 $core_y1 \
    $core_x0 $core_notch_y $core_notch_x $core_notch_y]

set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $notch_x * $notch_y}]
utl::report "Outline: cells [format %.0f $cell_area] um2, scan [format %.0f $scan_area] um2, SRAMs [format %.0f $macro_area] um2"
utl::report "Outline: box $width x $height um, notch $notch_x x $notch_y um"
utl::report "Outline: core L [format %.0f $core_area] um2, utilization [format %.1f [expr {100.0 * ($cell_area + $scan_area + $macro_area) / $core_area}]]%"
