# ==============================================================================
# eco.tcl  Setup repair on the routed layout
# ==============================================================================

proc fail {message} {
    puts "eco: $message"
    exit 1
}

proc slack_line {label} {
    format "%-8s setup %.3f ns, TNS %.2f ns, hold %.3f ns" $label \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]
}

# The cells as they stand, by name, with their master and place
proc standing_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $cells
}

# Legalization with the standing cells locked, so that only new and resized
# cells move
proc legalize_new {standing} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $standing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Every net on a new, resized or moved cell loses its wires, to be routed again
proc unroute_changed {standing} {
    set changed_cells 0
    set changed_nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $standing $name] &&
            [dict get $standing $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        incr changed_cells
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed_nets [$net getName] $net
            }
        }
    }
    dict for {name net} $changed_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return [list $changed_cells [dict size $changed_nets]]
}

# The layout as it stands is written as a DEF, extracted at the slow corner by
# extract.tcl as sign-off extracts it, and read back for the timer
proc extract_routed {round} {
    set def $::report_dir/eco_$round.def
    set spef $::report_dir/eco_$round.spef
    write_def $def
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_CORNER) ss_100C_1v60
    set ::env(EXTRACT_SPEF) $spef
    if {[catch {exec {*}$::env(EXTRACT_COMMAND) > $spef.log 2>@1} message]} {
        fail "extraction of round $round failed: $message (see $spef.log)"
    }
    read_parasitics $spef
    file delete $def $spef
}

# ------------------------------------------------------------------------------
# Design at the slow corner
# ------------------------------------------------------------------------------

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set settings [file dirname [info script]]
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
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
source $settings/padding.tcl
source $settings/fastroute.tcl
source $settings/read_parasitics.tcl

# The repair aims at 0.3 ns, which once covered sign-off's setup slack coming
# out 0.26 ns below that of the router's own extraction (R09). Since the
# stage times on sign-off's extraction, it is margin only.
set setup_margin 0.3
extract_routed first
set lines [list [slack_line before]]

# The trunk groups are trimmed on this extraction (clock_trims.tcl), with the
# aims of its clocks fixed from it
source $settings/clock_trims.tcl
set trim_groups [trim_groups]
if {[llength $trim_groups]} {
    set trim_aims [trim_aims $trim_groups]
    lappend lines [trim_summary before $trim_groups $trim_aims]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The cells as they stand are locked during legalization, so that only the
# cells that the repair adds or resizes move.
set block [ord::get_db_block]
set standing [standing_cells]

# Slew and capacitance repair come first, because nets that the estimates
# passed exceeded the limits in sign-off's extraction (three pins on R12), and
# that extraction read one lane net 10% above this one (R17), so the margins
# are 20%.
remove_fillers
global_route -start_incremental
set trims [expr {[llength $trim_groups] ? [trim_delay $trim_groups $trim_aims] : 0}]

# Late clock branches come earlier ahead of the repairs, which then see the
# clock arrivals that the layout keeps.
source $settings/clock_tails.tcl
foreach clock {clk_div2 clk_core} {
    lappend lines [size_tail $clock]
    puts "eco: [lindex $lines end]"
}

repair_design -slew_margin 20 -cap_margin 20
set options [expr {[info exists ::env(ECO_REPAIR_OPTIONS)] ? $::env(ECO_REPAIR_OPTIONS) : ""}]
repair_timing -setup -setup_margin $setup_margin {*}$options

# Setup repair sizes down the drivers of side loads, which left one lane net
# over its capacitance limit in sign-off (S04, S05), so the limits are
# repaired once more.
repair_design -slew_margin 20 -cap_margin 20

# An SRAM input whose net runs on to far loads kept a slow edge through both
# repairs (0.29 ns on R27). Every SRAM input still above 80% of its limit
# gets a buffer of its own at the pin. Buffering from 60% or two thirds of it
# put 190 to 400 buffers into the macro channels, and single nets routed round
# them lost 0.8 ns (R31) and 2.7 ns (make signoff run on 90c357d) of setup.
set sram_limit $::env(SRAM_INPUT_SLEW)
set sram_buffers 0
proc buffer_sram_inputs {share} {
    foreach instance [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"] {
        foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
            if {[regexp {/clk[01]$} [get_full_name $pin]] ||
                [get_property $pin slew_max] <= $share * $::sram_limit} {
                continue
            }
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [list $pin] \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name sram_input_$::sram_buffers -net_name sram_input_net_$::sram_buffers
            incr ::sram_buffers
        }
    }
}
buffer_sram_inputs 0.8

# In scan shift the pclk and clk_div4 trees both carry scan_clk, and the APB
# handshake's synchronizers then take their data from the other tree with no
# hold margin of their own: commit_req missed hold by 9 ps at ff in shift
# (first sign-off run of d830156). The functional crossing is asynchronous
# and bounded by a 25 ns maximum delay, so each first stage gets a delay cell
# on its data input.
set sync_delays 0
foreach pin [get_pins -quiet {u_apb_regs.u_*_sync.stage[0]*/D}] {
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s25_1 -load_pins [list $pin] \
        -buffer_name sync_delay_$sync_delays -net_name sync_delay_net_$sync_delays
    incr sync_delays
}
if {$sync_delays != 5} {
    fail "expected the data inputs of five APB synchronizers, found $sync_delays"
}

# In shift the pclk tree also reaches the APB output registers earlier than
# the reference pin of the port budgets, and apb_prdata[31] missed output hold
# at ff by 26 ps on the layout of 94fb27d. Each APB output's port buffer gets a
# delay cell at its input. The ports have 12.5 ns of pclk's 25 ns in func.
set output_delays 0
foreach port [get_ports {apb_prdata* apb_pready apb_pslverr}] {
    set driver [get_pins -quiet -of_objects [get_nets [get_full_name $port]] -filter "direction == output"]
    if {[llength $driver] != 1} {
        fail "no single driver of [get_full_name $port]"
    }
    set buffer [get_cells -of_objects $driver]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s25_1 -load_pins [get_pins [get_full_name $buffer]/A] \
        -buffer_name output_delay_$output_delays -net_name output_delay_net_$output_delays
    incr output_delays
}
if {$output_delays != 34} {
    fail "expected 34 APB outputs, found $output_delays"
}

legalize_new $standing
lassign [unroute_changed $standing] changed_cells changed_nets
lappend lines [format "changed  %d cells, %d nets routed again, %d SRAM input buffers" $changed_cells \
                   $changed_nets $sram_buffers]
if {[llength $trim_groups]} {
    lappend lines [format "trims    %d delay cells ahead of trunk groups" $trims]
}

global_route -end_incremental
detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1

# ------------------------------------------------------------------------------
# Second round
# ------------------------------------------------------------------------------

# A net routed again round the new cells in the macro channels can come out
# far longer than its global route, and once cost 0.8 ns of setup (R35), and
# an SRAM input that the estimate passed reached its limit once routed (R39).
# When the routed layout keeps less than 0.1 ns of setup, or an SRAM input
# stands above 90% of its limit, those inputs get buffers at their pins, setup
# is repaired once more on the extracted layout and the changed nets are
# routed again.
extract_routed second
set before_second $sram_buffers
set standing [standing_cells]
global_route -start_incremental
set trims 0
set resized 0
if {[llength $trim_groups]} {
    lappend lines [trim_summary trimmed $trim_groups $trim_aims]
    set trims [trim_delay $trim_groups $trim_aims]
    set resized [trim_size $trim_groups $trim_aims]
}
buffer_sram_inputs 0.9
if {[sta::worst_slack -max] < 0.1 || $sram_buffers > $before_second || $trims || $resized} {
    lappend lines [slack_line routed]
    repair_timing -setup -setup_margin $setup_margin {*}$options
    legalize_new $standing
    lassign [unroute_changed $standing] changed_cells changed_nets
    lappend lines [format "second   %d cells, %d nets routed again, %d SRAM input buffers" $changed_cells \
                       $changed_nets [expr {$sram_buffers - $before_second}]]
    if {[llength $trim_groups]} {
        lappend lines [format "trims    %d delay cells, %d taps resized" $trims $resized]
    }
    global_route -end_incremental
    detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
} else {
    global_route -end_incremental
}

# ------------------------------------------------------------------------------
# Third round
# ------------------------------------------------------------------------------

# Routing again can also leave a net longer than the repair assumed: a buffer
# of the first round drove 1.2 mm of wire between cells 0.4 mm apart, at
# 1.83 ns slew and 0.24 pF, and four more pins were over 1.5 ns (R41,
# sign-off run S08). Slew and capacitance are therefore counted on the
# extracted layout, and repaired once more and routed again where any is over.
proc electrical_counts {} {
    list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]
}

# A buffer that the third round added can itself route round the macro
# channels: a scan net into u_slot_buffer.a_capture[60] came out at 1.89 ns
# on the layout of 94fb27d. The round is repeated up to three times.
foreach name {third fourth fifth} {
    extract_routed $name
    lassign [electrical_counts] slew_over cap_over
    if {$slew_over == 0 && $cap_over == 0} {
        break
    }
    lappend lines [format "over     %d slew and %d capacitance violations after routing" $slew_over $cap_over]
    set standing [standing_cells]
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 20
    legalize_new $standing
    lassign [unroute_changed $standing] changed_cells changed_nets
    lappend lines [format "%-8s %d cells, %d nets routed again" $name $changed_cells $changed_nets]
    global_route -end_incremental
    detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
# ------------------------------------------------------------------------------
# Crossing pairs
# ------------------------------------------------------------------------------

# The clock tree stage aims clk_core from placement estimates. On the layout
# of 0182d19 the routed clk_div2 tree came 0.19 ns later than its estimate,
# and the crossing pairs reached 0.77 ns against the 0.6 ns limit. Here, on
# sign-off's extraction, the pairs are taken as the clock report takes them:
# the launch and capture registers of the worst setup and the worst hold path
# to every endpoint between two of clk_core, clk_div2 and clk_div4, scan data
# pins left out. The delay cells ahead of the clk_core tree's root are then
# chosen so that no pair stands more than 0.55 ns apart, with clk_core as
# early as that allows. This moves every clk_core register, and the dfe and
# scan port budgets with their mean, but not the divider. The step comes after the repairs, because a clk_core
# 0.3 ns later sent them another way and one net then gained a buffer in every
# electrical round, with the slack falling to -0.36 ns (layout R60). The
# delay cells have one footprint. The pairs are found once, and each trial
# times the same registers again.
proc register_clock_pin {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    return ""
}

proc crossing_pairs {} {
    set synchronous {clk_core clk_div2 clk_div4}
    set pairs [dict create]
    foreach launch $synchronous {
        foreach capture $synchronous {
            if {$launch eq $capture} {
                continue
            }
            foreach side {max min} {
                set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                              -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
                foreach end $ends {
                    set endpoint [get_property $end endpoint]
                    if {[regexp {/SCD$} [get_full_name $endpoint]]} {
                        continue
                    }
                    set from [register_clock_pin [get_cells -of_objects [get_property $end startpoint]]]
                    set to [register_clock_pin [get_cells -of_objects $endpoint]]
                    if {$from ne "" && $to ne ""} {
                        dict set pairs "[get_full_name $from] [get_full_name $to]" [list $from $to]
                    }
                }
            }
        }
    }
    if {![dict size $pairs]} {
        fail "no crossing register pairs found"
    }
    dict values $pairs
}

proc crossing_skew {pairs} {
    set worst 0.0
    foreach pair $pairs {
        lassign $pair from to
        set worst [expr {max($worst, abs([tail_insertion $from] - [tail_insertion $to]))}]
    }
    return $worst
}

# The delay cells that the clock tree stage put between a root mux and the
# root of its tree, nearest the root first
proc root_chain {mux} {
    set chain {}
    set net [get_nets -of_objects [get_pins $mux/X]]
    for {set step 0} {$step < 20} {incr step} {
        set next ""
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set name [get_full_name [get_cells -of_objects $pin]]
            if {[string match clkbuf_0_* $name]} {
                return [lreverse $chain]
            }
            if {[string match clock_align_* $name]} {
                lappend chain $name
                set next [get_nets -of_objects [get_pins $name/X]]
            }
        }
        if {$next eq ""} {
            fail "no tree root after [get_full_name $net]"
        }
        set net $next
    }
    fail "no tree root within 20 cells of $mux"
}

# Every single swap of a cell of the clk_core or clk_div4 chain to another
# delay cell is timed, and the one that keeps the pairs within the target
# with clk_core's latest register earliest is kept, since every picosecond of
# the chain adds to clk_core's insertion. Where the pairs stand well within
# the target, that is a faster cell. clk_div4 takes part because it was
# aimed with clk_core: on R63 a clk_core 0.32 ns later than that aim stood
# 0.58 ns after clk_div4 registers. Only masters change, so the nets and
# their extracted parasitics stay as they are.
proc swap_master {block cell master} {
    set inst [$block findInst $cell]
    $inst setDoNotTouch 0
    replace_cell $cell sky130_fd_sc_hd__$master
    $inst setDoNotTouch 1
}

proc core_latest {} {
    lindex [tail_score [tail_pins clk_core]] 0
}

extract_routed crossing
set standing [standing_cells]
set crossing_target 0.55
set pairs [crossing_pairs]
set skew [crossing_skew $pairs]
set latest [core_latest]
lappend lines [format "crossing %d register pairs, worst %.3f ns apart, clk_core latest %.3f ns" \
                   [llength $pairs] $skew $latest]
puts "eco: [lindex $lines end]"
# The delay cells give steps of 0.02 to 0.32 ns, and the small buffer at the
# head of each chain finer ones between them, so the search keeps the best
# single swap and then looks for another from there, up to three.
proc chain_masters {master} {
    set delay_masters {clkdlybuf4s15_1 clkdlybuf4s18_1 clkdlybuf4s25_1 clkdlybuf4s50_1}
    set buffer_masters {clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8}
    if {$master in $delay_masters} {
        return $delay_masters
    }
    if {$master in $buffer_masters} {
        return $buffer_masters
    }
    return {}
}

proc chain_choice {state} {
    lassign $state skew latest
    expr {$skew <= $::crossing_target ? $latest : 100.0 + $skew}
}

set best [list $skew $latest]
set swaps {}
set chains [concat [root_chain u_clkgen.u_core_mux.u_cell] [root_chain u_clkgen.u_div4_mux.u_cell]]
foreach pass {1 2 3} {
    set choice {}
    foreach cell $chains {
        set master [string map {sky130_fd_sc_hd__ ""} [get_property [get_cells $cell] ref_name]]
        foreach other [chain_masters $master] {
            if {$other eq $master} {
                continue
            }
            swap_master $block $cell $other
            set trial [list [crossing_skew $pairs] [core_latest]]
            puts [format "eco: pass %d, %s as %s, crossing pairs %.3f ns, clk_core latest %.3f ns" \
                      $pass $cell $other {*}$trial]
            if {[chain_choice $trial] < [chain_choice $best] - 0.001} {
                set best $trial
                set choice [list $cell $master $other]
            }
        }
        swap_master $block $cell $master
    }
    if {$choice eq ""} {
        break
    }
    lassign $choice cell master other
    swap_master $block $cell $other
    lappend swaps $choice
}
set skew [crossing_skew $pairs]
if {[llength $swaps]} {
    foreach swap $swaps {
        lappend lines [format "core     %s from %s to %s" {*}$swap]
    }
    lappend lines [format "crossing worst pair %.3f ns apart, clk_core latest %.3f ns" $skew [core_latest]]
    global_route -start_incremental
    legalize_new $standing
    unroute_changed $standing
    global_route -end_incremental
    detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
if {$skew > $crossing_target} {
    fail [format "the crossing pairs stay %.3f ns apart with the chain's delay cells" $skew]
}

filler_placement sky130_fd_sc_hd__fill_*
global_connect

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

set violations 0
if {[file exists $report_dir/eco_drc.rpt]} {
    set channel [open $report_dir/eco_drc.rpt]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
} else {
    fail "the router wrote no violation report"
}
set antenna_nets [check_antennas]
if {![string is integer -strict $antenna_nets]} {
    fail "the antenna check returned no count"
}

extract_routed result
lassign [electrical_counts] slew_over cap_over
if {[llength $trim_groups]} {
    lappend lines [trim_summary after $trim_groups $trim_aims]
}
lappend lines [slack_line after]
lappend lines "slew violations $slew_over"
lappend lines "capacitance violations $cap_over"
lappend lines "router violations $violations"
lappend lines "antenna nets $antenna_nets"
write_db $::env(ECO_OUT)

set channel [open $::env(ECO_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts "eco: [join $lines "\neco: "]"
