// ----------------------------------------------------------------------------
// lint.vlt -- lint waivers for the back-end units
// ----------------------------------------------------------------------------

`verilator_config

// Only the CONFIG fields of the write data are stored
lint_off -rule UNUSEDSIGNAL -file "*asd_apb_regs.sv" -match "*pwdata*"

// The transmitter reads only the hard symbols and the result record
lint_off -rule UNUSEDSIGNAL -file "*asd_tx.sv" -match "*buf_rdata*"

// Received words and LRP records leave the top 24 bits at zero
lint_off -rule UNUSEDSIGNAL -file "*asd_score_eval.sv" -match "*read_data*"

// Partition scan ports are stitched in layout, and the receiver never reads
lint_off -rule PINCONNECTEMPTY -file "*asd_top.sv" -match "*scan_out*"
lint_off -rule UNUSEDSIGNAL -file "*asd_top.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*asd_top.sv" -match "*client_rdata*"
