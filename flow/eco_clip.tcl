# ==============================================================================
# eco_clip.tcl  Metal-only ECO clipping the LLRs to -31..+31
# ==============================================================================

# The release 1.1 ECO runs from the Makefile at tag v1.2 (commit 66436e6) only,
# because the RTL holds the clip from commit ce6fabb on.

proc fail {message} {
    puts "eco_clip: $message"
    exit 1
}

set settings [file dirname [info script]]
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set report_dir [file dirname $::env(ECO_REPORT)]

if {[info exists ::env(NUM_CORES)]} {
    set_thread_count $::env(NUM_CORES)
}
read_liberty $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(CEQ_SRAM_LIB)
read_db $::env(ECO_IN)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(CEQ_SDC)
set_propagated_clock [all_clocks]
source $settings/fastroute.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# LLR registers and the load enable
# ------------------------------------------------------------------------------

# The demapper word holds the four 6-bit LLRs in bits 0 to 23. Each register
# loads its D pin, which follows the next LLR while the word is loaded and
# the register's own output otherwise.
set llr_bits 24
array set llr_register {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]
        && [regexp {^u_demapper\.word_data\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]
        && $bit < $llr_bits} {
        if {[info exists llr_register($bit)]} {
            fail "two registers hold word bit $bit"
        }
        set llr_register($bit) $inst
    }
}
if {[array size llr_register] != $llr_bits} {
    fail "found [array size llr_register] LLR registers, expected $llr_bits"
}

# The word is loaded on edges where demap_valid is set. The clip is applied
# only then, so that a held word goes on as it is in every state, as the
# patched RTL's does.
set valid_registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp {^u_demapper\.demap_valid(\$|$)} [$inst getName]]} {
        lappend valid_registers $inst
    }
}
if {[llength $valid_registers] != 1} {
    fail "found [llength $valid_registers] demap_valid registers, expected one"
}
set valid_net [[[lindex $valid_registers 0] findITerm Q] getNet]
if {$valid_net eq "NULL"} {
    fail "the demap_valid register drives no net"
}

array set d_pin {}
array set d_net {}
for {set bit 0} {$bit < $llr_bits} {incr bit} {
    set d_pin($bit) [$llr_register($bit) findITerm D]
    if {$d_pin($bit) eq "NULL" || [$d_pin($bit) getNet] eq "NULL"} {
        fail "register [$llr_register($bit) getName] has no connected D pin"
    }
    set d_net($bit) [$d_pin($bit) getNet]
}

# ------------------------------------------------------------------------------
# Spare gates
# ------------------------------------------------------------------------------

# An LLR at -32 (100000) becomes -31 (100001), so only bit 0 of each LLR
# changes: D0' = D0 | (valid & D5 & !(D4 | D3 | D2 | D1)). Either form below
# takes six two-input spare gates, and each LLR takes the form whose nearest
# free gates lie closest to its registers.
set forms {
    nand_form {nor2 nor2 nand2 nand2 nor2 or2}
    and_form  {nor2 nor2 and2 and2 and2 or2}
}
set spare_kinds {nor2 nand2 and2 or2}
set reach_um [expr {[info exists ::env(ECO_SPARE_REACH)] ? $::env(ECO_SPARE_REACH) : 400.0}]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {inst x y} {
    lassign [centre $inst] cx cy
    expr {abs($cx - $x) + abs($cy - $y)}
}

# The nearest free gates for a form, with their summed distance, or nothing
# where a kind runs out within reach
proc pick_form {kinds x y} {
    set taken {}
    set total 0.0
    foreach kind $kinds {
        set best ""
        set best_distance 0.0
        foreach inst [dict get $::free $kind] {
            if {$inst in $taken} {
                continue
            }
            set gap [distance $inst $x $y]
            if {$gap <= $::reach_um && ($best eq "" || $gap < $best_distance)} {
                set best $inst
                set best_distance $gap
            }
        }
        if {$best eq ""} {
            return {}
        }
        lappend taken $best
        set total [expr {$total + $best_distance}]
    }
    list $total $taken
}

# ------------------------------------------------------------------------------
# Rewiring
# ------------------------------------------------------------------------------

# The spare gates and their tie nets are dont_touch from the floorplan on;
# a used gate is released and cut from its tie net, which is routed again.
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}

proc take_spare {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        touch $tie
        $iterm disconnect
    }
    set ::free [dict map {kind insts} $::free {lsearch -all -inline -exact -not $insts $inst}]
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    fail "[$inst getName] has no output pin"
}

proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    if {[llength $pins] != 2} {
        fail "[$inst getName] has [llength $pins] inputs, expected two"
    }
    return $pins
}

# gate INST NAME A B: the gate's inputs on nets A and B, its output on a new net
proc gate {inst name a b} {
    take_spare $inst
    lassign [input_pins $inst] pin_a pin_b
    $pin_a connect $a
    $pin_b connect $b
    touch $a
    touch $b
    set net [odb::dbNet_create $::block $name]
    [output_pin $inst] connect $net
    touch $net
    lappend ::used [list $name [$inst getName] [[$inst getMaster] getName]]
    return $net
}

# Free spares: gates of the spare groups whose output drives nothing
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_.*_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind] || $kind ni $spare_kinds} {
        continue
    }
    if {[[output_pin $inst] getNet] ne "NULL"} {
        continue
    }
    dict lappend free $kind $inst
}
foreach kind $spare_kinds {
    if {![dict exists $free $kind]} {
        dict set free $kind {}
    }
}

global_route -start_incremental

set used {}
set lines {}
for {set llr 0} {$llr < 4} {incr llr} {
    set base [expr {6 * $llr}]
    set xs {}
    set ys {}
    for {set bit $base} {$bit < $base + 6} {incr bit} {
        lassign [centre $llr_register($bit)] x y
        lappend xs $x
        lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / 6.0}]
    set y [expr {[tcl::mathop::+ {*}$ys] / 6.0}]

    set choice {}
    foreach {form kinds} $forms {
        set picked [pick_form $kinds $x $y]
        if {[llength $picked] && (![llength $choice] || [lindex $picked 0] < [lindex $choice 1])} {
            set choice [list $form {*}$picked]
        }
    }
    if {![llength $choice]} {
        fail "no free spare gates for LLR $llr within $reach_um um of ($x, $y)"
    }
    lassign $choice form total gates
    lassign $gates g1 g2 g3 g4 g5 g6
    set prefix eco_clip_llr${llr}

    set d0 $d_net($base)
    set upper_clear [gate $g1 ${prefix}_upper_clear $d_net([expr {$base + 4}]) $d_net([expr {$base + 3}])]
    set lower_clear [gate $g2 ${prefix}_lower_clear $d_net([expr {$base + 2}]) $d_net([expr {$base + 1}])]
    if {$form eq "nand_form"} {
        set any_set      [gate $g3 ${prefix}_any_set $upper_clear $lower_clear]
        set not_negative [gate $g4 ${prefix}_not_negative $d_net([expr {$base + 5}]) $valid_net]
        set floor        [gate $g5 ${prefix}_floor $any_set $not_negative]
    } else {
        set all_clear    [gate $g3 ${prefix}_all_clear $upper_clear $lower_clear]
        set negative     [gate $g4 ${prefix}_negative $d_net([expr {$base + 5}]) $valid_net]
        set floor        [gate $g5 ${prefix}_floor $all_clear $negative]
    }

    # The register's D pin leaves the LLR's bit 0 for the OR of it and the floor
    $d_pin($base) disconnect
    touch $d0
    set clipped [gate $g6 ${prefix}_clipped $floor $d0]
    $d_pin($base) connect $clipped

    lappend lines [format "llr %d    %-9s %s, %.1f um from the registers in all" $llr $form \
                       [join [lmap inst $gates {$inst getName}] " "] $total]
}

# Every touched net loses its wires and is routed again; the others keep theirs.
foreach name [dict keys $touched] {
    set wire [[dict get $touched $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_clip_drc.rpt -droute_end_iter 64 -verbose 1

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set violations 0
if {[file exists $report_dir/eco_clip_drc.rpt]} {
    set channel [open $report_dir/eco_clip_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
} else {
    fail "the router wrote no violation report"
}
set antenna_nets [check_antennas]
if {![string is integer -strict $antenna_nets]} {
    fail "the antenna check returned no count"
}

set unrouted 0
foreach net [dict values $touched] {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}

set tie_nets [llength [lsearch -all -regexp [dict keys $touched] {^spare_.*_(hi|lo)$}]]
lappend lines [format "gates    %d spare gates" [llength $used]]
lappend lines [format "nets     %d routed again, %d of them tie nets" [dict size $touched] $tie_nets]
lappend lines "unrouted nets $unrouted"
lappend lines "router violations $violations"
lappend lines "antenna nets $antenna_nets"
write_db $::env(ECO_OUT)

set channel [open $::env(ECO_REPORT) w]
puts $channel [join $lines \n]
foreach entry $used {
    puts $channel [format "gate     %-32s %-36s %s" {*}$entry]
}
close $channel
puts "eco_clip: [join $lines "\neco_clip: "]"

# The target fails on open nets or violations, once the report is written
if {$unrouted || $violations || $antenna_nets} {
    fail "$unrouted unrouted nets, $violations router violations and $antenna_nets antenna nets left"
}
