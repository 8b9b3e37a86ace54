# ============================================================================
# post_cts.tcl : clock balancing, port budgets and timing repair
# ============================================================================

set ::clock_tree_built 1
source $::env(ARU_SDC)
source $::env(ARU_FLOW)/clock_balance.tcl

# ----------------------------------------------------------------------------
# Fanout limit
# ----------------------------------------------------------------------------

# Where a gated net's tree is only a few levels deep, the builder lets the
# root buffer drive every leaf buffer (32 of them on the sequencer's nets).
# Those nets get another level from buffer_loads in cts.tcl.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] <= $::tree_fanout + 1} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [load_of $iterm]
        }
    }
    utl::report "Clock net [$net getName]: [llength $loads] loads split"
    buffer_loads [$net getName] $loads clock_split
}

# ----------------------------------------------------------------------------
# Delay balancing
# ----------------------------------------------------------------------------

# The repair ECO on the routed database balances once more on the
# extracted parasitics (eco.tcl)
balance_clock_tree 0.25 -placement clock_delay 16
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets against the built tree, then repair
# ----------------------------------------------------------------------------

# The SDC's at_mean_arrival gives a reference pin once the tree exists, so
# the constraints are read again before timing repair
source $::env(ARU_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
