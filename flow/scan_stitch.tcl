# ==============================================================================
# scan_stitch.tcl  Eight scan chains stitched by location
# ==============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# ------------------------------------------------------------------------------
# Clock tree of each flop
# ------------------------------------------------------------------------------

# A flop's tree is named by its root: the first cell ahead of its clock pin
# that is not a buffer, an inverter or a clock gate, that is a root mux or a
# port. Gated branches of one root are balanced with it by the tree builder
# and need no lockup latch between them.
set ::clock_sources {}
proc clock_source {iterm} {
    set net [$iterm getNet]
    set first $net
    if {[dict exists $::clock_sources $first]} {
        return [dict get $::clock_sources $first]
    }
    set source "open"
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            set source "port:[$net getName]"
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__s?dlclkp} $master]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        if {![regexp {__(clk)?(buf|inv)} $master]} {
            set source [$inst getName]
            break
        }
        set net "NULL"
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
            }
        }
    }
    dict set ::clock_sources $first $source
    return $source
}

# A divider flop drives a divided tree's root mux. The clock tree step moves
# it ahead of the clk_core tree, so it forms a domain of its own, just before
# the clk_core root tree and followed by a lockup latch.
proc divides_clock {inst} {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {u_clkgen.u_div[24]_mux} [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Stitch units
# ------------------------------------------------------------------------------

# A synchronizer's stages stay together in stage order, so that its first stage
# feeds only its second and a chain never ends on a first stage.
# Spare flops stay off the chains, with every input tied.
set units {}
set flop_count 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set edge 1rise
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm CLK_N]
        set edge 0fall
    }
    set domain "$edge [clock_source $clock_pin]"
    if {[divides_clock $inst]} {
        set domain "divider"
    }
    set name [$inst getName]
    if {[regexp {^(.*)\.stage\\?\[(\d+)\\?\](.*)\$} $name -> prefix stage bit]} {
        set key "sync $prefix$bit"
    } else {
        set key "flop $name"
        set stage 0
    }
    dict lappend units $key [list $stage $inst]
    dict set unit_domain $key $domain
    incr flop_count
}

# ------------------------------------------------------------------------------
# Order by domain and location
# ------------------------------------------------------------------------------

# Every chain takes an eighth of each tree, in a serpentine over 100 um strips.
# Falling-edge trees come first in a chain, then the other rising-edge trees,
# the pclk tree, the divider flops and the clk_core root tree last. A chain
# thus never passes from a rising to a falling edge, leaves pclk only for
# clk_core, and drives its scan_out from a clk_core flop.
proc root_mux {port} {
    set block [ord::get_db_block]
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[$iterm isInputSignal] && [regexp {__mux2} [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] getName]
        }
    }
    error "scan stitch: no root mux found on $port"
}
set core_source [root_mux clk_core]
set pclk_source [root_mux pclk]

set strip [expr {100 * $dbu}]
set by_domain {}
foreach key [dict keys $units] {
    set members [lsort -integer -index 0 [dict get $units $key]]
    set first [lindex $members 0 1]
    lassign [$first getLocation] x y
    set row [expr {$y / $strip}]
    set along [expr {$row % 2 ? -$x : $x}]
    dict lappend by_domain [dict get $unit_domain $key] [list $row $along [lmap member $members { lindex $member 1 }]]
}

set core_domain "1rise $core_source"
set pclk_domain "1rise $pclk_source"
set domains {}
foreach domain [lsort [dict keys $by_domain]] {
    if {$domain ni [list $core_domain $pclk_domain divider]} {
        lappend domains $domain
    }
}
foreach domain [list $pclk_domain divider $core_domain] {
    if {[dict exists $by_domain $domain]} {
        lappend domains $domain
    }
}

# ------------------------------------------------------------------------------
# Split into balanced chains
# ------------------------------------------------------------------------------

set chain_lists {}
foreach domain $domains {
    set ordered [lsort -integer -index 1 [dict get $by_domain $domain]]
    set ordered [lsort -integer -index 0 $ordered]
    set total 0
    foreach unit $ordered {
        incr total [llength [lindex $unit 2]]
    }
    set done 0
    foreach unit $ordered {
        set index [expr {min($chain_count - 1, int(double($done) * $chain_count / $total))}]
        foreach member [lindex $unit 2] {
            dict lappend chain_lists $index [list $member $domain]
        }
        incr done [llength [lindex $unit 2]]
    }
}
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
    lappend chains [expr {[dict exists $chain_lists $index] ? [dict get $chain_lists $index] : {}}]
}

# ------------------------------------------------------------------------------
# Wiring
# ------------------------------------------------------------------------------

proc output_net {inst} {
    set block [ord::get_db_block]
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The scan ports are tied in the RTL: scan_in drives nothing and scan_out
# comes from a tie cell. Each scan_out port is moved onto its chain's last
# flop and a tie cell that is left without loads is removed.
proc free_output_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        if {[string match *conb* [[$driver getMaster] getName]]
            && [[$driver findITerm HI] getNet] eq "NULL"
            && [[$driver findITerm LO] getNet] eq "NULL"} {
            odb::dbInst_destroy $driver
        }
    }
    odb::dbNet_destroy $net
}

set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set lockups 0
set report {}
for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    if {![llength $chain]} {
        error "scan stitch: chain $index is empty"
    }
    if {[lindex $chain end 1] ne $core_domain} {
        puts "scan stitch: chain $index ends in [lindex $chain end 1], not on the clk_core root"
    }
    set previous_net [port_net "scan_in\[$index\]"]
    set previous_inst ""
    set previous_domain ""
    foreach link $chain {
        lassign $link inst domain
        if {$previous_inst ne "" && $domain ne $previous_domain} {
            # A lockup latch, open while the launching clock is low, holds the
            # bit for half a shift cycle where the chain enters another tree.
            set clock_pin [$previous_inst findITerm CLK]
            if {$clock_pin eq "NULL"} {
                set clock_pin [$previous_inst findITerm CLK_N]
            }
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${index}_$lockups"]
            [$latch findITerm GATE_N] connect [$clock_pin getNet]
            [$latch findITerm D] connect $previous_net
            set previous_net [odb::dbNet_create $block "scan_lockup_${index}_${lockups}_q"]
            [$latch findITerm Q] connect $previous_net
            lassign [$inst getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            incr lockups
        }
        [$inst findITerm SCD] connect $previous_net
        set previous_net [output_net $inst]
        set previous_inst $inst
        set previous_domain $domain
    }
    free_output_port "scan_out\[$index\]"
    [$block findBTerm "scan_out\[$index\]"] connect $previous_net
    lappend report [format "chain %d: %5d flops, first %s, last %s" $index [llength $chain] \
        [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
}

puts "scan stitch: $flop_count flops in [llength $chains] chains, $lockups lockup latches"
puts [join $report \n]
