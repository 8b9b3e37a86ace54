# ============================================================================
# eco_view.tcl : picture of the cells that the ECO added
# ============================================================================

# Run as: QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit
# eco/eco_view.tcl, with VIEW_DB and VIEW_PNG set
foreach name {VIEW_DB VIEW_PNG} {
    if {![info exists ::env($name)]} {
        puts "eco_view: $name is not set"
        exit 1
    }
}
read_db $::env(VIEW_DB)
set block [ord::get_db_block]

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Layers/*" visible false

# New cells in one colour, the registers that they feed in another
set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
set count 0
foreach inst [$block getInsts] {
    if {![string match spot_eco_* [$inst getName]]} {
        continue
    }
    gui::highlight_inst [$inst getName] 0
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
    incr count
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} {
            continue
        }
        foreach load [$net getITerms] {
            if {[[[$load getInst] getMaster] isSequential]} {
                gui::highlight_inst [[$load getInst] getName] 3
            }
        }
    }
}
if {$count == 0} {
    puts "eco_view: no cell of the ECO in $::env(VIEW_DB)"
    exit 1
}

# The added cells' extent, with 20 um around it
set margin 20
set area [list [expr {[ord::dbu_to_microns $x_min] - $margin}] [expr {[ord::dbu_to_microns $y_min] - $margin}] \
               [expr {[ord::dbu_to_microns $x_max] + $margin}] [expr {[ord::dbu_to_microns $y_max] + $margin}]]
save_image -area $area -width 900 $::env(VIEW_PNG)
puts "eco_view: $count cells in [format {%.1f x %.1f um} [expr {[lindex $area 2] - [lindex $area 0]}] \
    [expr {[lindex $area 3] - [lindex $area 1]}]], $::env(VIEW_PNG)"
