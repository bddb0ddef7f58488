source [file join [file dirname [file normalize [info script]]] setup.tcl]

# NETLIST OF A SAVED STAGE
set stage $::env(FLOW_STAGE)
read_libraries
read_db $results/$stage.odb

# taps and fill have no function, and the equivalence check would see them as black boxes
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/$stage.v
