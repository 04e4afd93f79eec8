# ==============================================================================
# write_netlist.tcl  Logic netlist of a saved layout database
# ==============================================================================

read_db $::env(STAGE_DB)

# Fill and tap cells carry no logic
set physical_cells {
    sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
    sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__tapvpwrvgnd_1
}
write_verilog -remove_cells $physical_cells $::env(NETLIST)
