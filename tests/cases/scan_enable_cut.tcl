# ============================================================================
# scan_enable_cut.tcl : one scan flop with its scan enable tied low
# ============================================================================

# Usage: openroad -exit -no_init tests/cases/scan_enable_cut.tcl with SCAN_DB
# and SCAN_BAD_DB set. The flop then captures its functional input while the
# chain shifts, so the flush must report wrong bits on its chain.

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_enable_cut_tie]
set low [odb::dbNet_create $block scan_enable_cut_low]
[$tie findITerm L_LO] connect $low

foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable ne "NULL"} {
        $enable disconnect
        $enable connect $low
        puts "Scan enable of [$inst getName] tied low"
        break
    }
}

write_db $::env(SCAN_BAD_DB)
