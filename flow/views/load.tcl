# ==============================================================================
# load.tcl  Final database at one corner with its parasitics
# ==============================================================================

set corner $::env(VIEWS_CORNER)
set rule_sets {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
if {![dict exists $rule_sets $corner]} {
    error "unknown corner $corner, expected one of [dict keys $rule_sets]"
}
foreach name {VIEWS_DB CEQ_VIEWS} {
    if {![file readable $::env($name)]} {
        error "cannot read $::env($name)"
    }
}

set_thread_count $::env(NUM_CORES)

# The SRAM has a typical view only, which every corner reads
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__${corner}.lib
read_liberty $::env(CEQ_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_db $::env(VIEWS_DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# The kit's calibre rule sets are those of sign-off: max RC at ss, nominal at
# tt and min RC at ff.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rule_sets $corner].calibre
