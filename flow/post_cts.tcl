# ==============================================================================
# post_cts.tcl  Divider tap, constraints again and repair after the tree
# ==============================================================================

set block [ord::get_db_block]
set db [ord::get_db]

# ------------------------------------------------------------------------------
# Divider on the tree root
# ------------------------------------------------------------------------------

# The tree builder clocks the two divider flops at the leaves of the clk_core
# tree, so the divided clocks would start a whole clk_core insertion late.
# They are moved onto the root mux's own net, ahead of the tree, and sized up
# since each drives a divided tree's root mux.
set core_mux ""
set divider_muxes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match *__mux2* [[$inst getMaster] getName]]} {
        continue
    }
    if {[regexp {u_clkgen.u_core_mux} $name]} {
        set core_mux $inst
    } elseif {[regexp {u_clkgen.u_div[24]_mux} $name]} {
        lappend divider_muxes $inst
    }
}
if {$core_mux eq "" || [llength $divider_muxes] != 2} {
    error "post_cts: clock generator muxes not found"
}
set root_net [[$core_mux findITerm X] getNet]

foreach mux $divider_muxes {
    set divider ""
    set net [[$mux findITerm A0] getNet]
    while {$divider eq "" && $net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [$driver findITerm CLK] ne "NULL"} {
            set divider $driver
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$divider eq "" || [$divider findITerm CLK] eq "NULL"} {
        error "post_cts: no divider flop ahead of [$mux getName]"
    }
    set clock_pin [$divider findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $root_net

    # The lockup latch behind the divider in its scan chain moves with it
    foreach iterm [[[$divider findITerm Q] getNet] getITerms] {
        set latch [$iterm getInst]
        if {[string match scan_lockup_* [$latch getName]] && [[$iterm getMTerm] getName] eq "D"} {
            set gate [$latch findITerm GATE_N]
            $gate disconnect
            $gate connect $root_net
        }
    }
    regsub {_[0-9]+$} [[$divider getMaster] getName] _4 stronger
    $divider swapMaster [$db findMaster $stronger]
    puts "post_cts: [$divider getName] ($stronger) on [$root_net getName]"
}

# ------------------------------------------------------------------------------
# Constraints and repair
# ------------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(CEQ_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -corner slow -digits 3
repair_timing_helper
detailed_placement
