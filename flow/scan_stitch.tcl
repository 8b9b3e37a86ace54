# ============================================================================
# scan_stitch.tcl : eight scan chains stitched by location
# ============================================================================

# Chains 0 to 6 hold the core_clk flops and chain 7 the fabric_clk flops, so
# no chain crosses a clock domain and no lockup latch is needed. Within a
# domain the flops are cut into bands of equal count from south to north and
# each band is walked in a serpentine.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set band_height [ord::microns_to_dbu 40.0]

proc scan_flops_of {clock_name} {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock_name] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A flop whose reset pin sits on a tie cell has no reset
proc has_reset {inst} {
    set net [[$inst findITerm RESET_B] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# A chain must never end on a synchronizer's first stage, whose output may
# be metastable at the scan output. It ends on a flop with a reset, so that
# scan_out is known once the reset has acted in functional mode.
proc can_end {inst} {
    return [expr {![string match *first_stage* [$inst getName]] && [has_reset $inst]}]
}

proc end_count {flops} {
    set count 0
    foreach inst $flops {
        incr count [can_end $inst]
    }
    return $count
}

proc order_chain {flops band_height} {
    set keyed {}
    foreach inst $flops {
        lassign [location $inst] x y
        set band [expr {$y / $band_height}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    set last [expr {[llength $ordered] - 1}]
    for {set i $last} {$i >= 0} {incr i -1} {
        if {[can_end [lindex $ordered $i]]} {
            break
        }
    }
    if {$i < 0} {
        utl::error FLW 7 "No flop with a reset can end a scan chain."
    }
    if {$i != $last} {
        set keep [lindex $ordered $i]
        set ordered [lreplace $ordered $i $i]
        lappend ordered $keep
    }
    return $ordered
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_q"]
        $q connect $net
    }
    return [$q getNet]
}

proc stitch_chain {index flops} {
    set block [ord::get_db_block]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }

    # The RTL ties the scan output low until the chain exists
    set port [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$port getNet]
    $port disconnect
    set drivers [$tie_net getITerms]
    if {[llength $drivers] == 1} {
        set tie [[lindex $drivers 0] getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
        }
    }
    if {[llength [$tie_net getITerms]] == 0} {
        odb::dbNet_destroy $tie_net
    }
    $port connect $previous
    utl::report "Scan chain $index: [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}

# ----------------------------------------------------------------------------
# Split by domain and by location
# ----------------------------------------------------------------------------

set core_flops   [scan_flops_of core_clk]
set fabric_flops [scan_flops_of fabric_clk]
set core_chains  [expr {$::env(ARU_SCAN_CHAINS) - 1}]

set all_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr all_flops
    }
}
if {$all_flops != [llength $core_flops] + [llength $fabric_flops]} {
    utl::error FLW 6 "[expr {$all_flops - [llength $core_flops] - [llength $fabric_flops]}] scan flops belong to neither clock."
}

set by_height {}
foreach inst $core_flops {
    lappend by_height [list [lindex [location $inst] 1] $inst]
}
set by_height [lsort -integer -index 0 $by_height]
set per_chain [expr {int(ceil([llength $by_height] / double($core_chains)))}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set members {}
    foreach item [lrange $by_height [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]] {
        lappend members [lindex $item 1]
    }
    lappend chains $members
}

# The merge queue's slots have no reset, and a band can hold nothing else.
# Such a band trades its highest flop for the lowest flop that can end a
# chain in the band above, or its lowest for the highest in the band below.
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set members [lindex $chains $chain]
    if {[end_count $members] > 0} {
        continue
    }
    set traded 0
    foreach other [list [expr {$chain + 1}] [expr {$chain - 1}]] {
        if {$other < 0 || $other >= $core_chains} {
            continue
        }
        set neighbours [lindex $chains $other]
        if {[end_count $neighbours] < 2} {
            continue
        }
        set indices [lsearch -all -exact [lmap inst $neighbours {can_end $inst}] 1]
        set pick [expr {$other > $chain ? [lindex $indices 0] : [lindex $indices end]}]
        set mine [expr {$other > $chain ? [llength $members] - 1 : 0}]
        set taken [lindex $neighbours $pick]
        set neighbours [lreplace $neighbours $pick $pick [lindex $members $mine]]
        set members [lreplace $members $mine $mine $taken]
        lset chains $chain $members
        lset chains $other $neighbours
        utl::report "Scan chain $chain: [$taken getName] taken from chain $other to end the chain"
        set traded 1
        break
    }
    if {!$traded} {
        utl::error FLW 9 "Scan chain $chain and its neighbours hold no flop that can end a chain."
    }
}

for {set chain 0} {$chain < $core_chains} {incr chain} {
    stitch_chain $chain [order_chain [lindex $chains $chain] $band_height]
}
stitch_chain $core_chains [order_chain $fabric_flops $band_height]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

foreach inst [concat $core_flops $fabric_flops] {
    [$inst findITerm SCE] connect $scan_enable
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# buffer_ports ran before the chains existed and left the scan ports bare.
# Without a buffer the last flop of a chain drives scan_out beside its own
# loads, and the model of any port behind it changes with the scan_out load.
# Each scan port gets the cell of the inputN buffers that buffer_ports made.
set port_cells {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[regexp {^input[0-9]+$} [[$iterm getInst] getName]]} {
            lappend port_cells [[[$iterm getInst] getMaster] getName]
        }
    }
}
set port_cells [lsort -unique $port_cells]
if {[llength $port_cells] != 1} {
    utl::error FLW 8 "Cannot tell the port buffer cell from buffer_ports: '$port_cells'."
}
set port_master [[ord::get_db] findMaster [lindex $port_cells 0]]

proc place_at_pin {inst bterm} {
    set core [[ord::get_db_block] getCoreArea]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set master [$inst getMaster]
    set x [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}]
    set y [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

for {set index 0} {$index < $::env(ARU_SCAN_CHAINS)} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set port_net [$port getNet]
    set buffer [odb::dbInst_create $block $port_master "scan_in_buffer_$index"]
    set buffered [odb::dbNet_create $block "scan_in_buffered_$index"]
    foreach iterm [$port_net getITerms] {
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $buffered
    place_at_pin $buffer $port

    set port [$block findBTerm "scan_out\[$index\]"]
    set chain_end [$port getNet]
    set buffer [odb::dbInst_create $block $port_master "scan_out_buffer_$index"]
    set buffered [odb::dbNet_create $block "scan_out_buffered_$index"]
    $port disconnect
    $port connect $buffered
    [$buffer findITerm A] connect $chain_end
    [$buffer findITerm X] connect $buffered
    place_at_pin $buffer $port
}
utl::report "Scan ports: [expr {2 * $::env(ARU_SCAN_CHAINS)}] buffers of [$port_master getName]"
