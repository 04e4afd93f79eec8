# ==============================================================================
# load.tcl  Final database at one corner
# ==============================================================================

set corner $::env(VIEWS_CORNER)
if {$corner ni {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}} {
    error "unknown corner $corner, expected ss_100C_1v60, tt_025C_1v80 or ff_n40C_1v95"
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

source [file join [file dirname [info script]] .. read_parasitics.tcl]
