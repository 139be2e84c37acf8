// ----------------------------------------------------------------------------
// lint.vlt -- lint waivers for the interpolation unit
// ----------------------------------------------------------------------------

`verilator_config
// scan and test ports are wired in layout
lint_off -rule UNUSEDSIGNAL -file "*/asd_bank.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*/asd_bank.sv" -match "*test_mode*"
// row bits past LANES*10 are written as zero and never used
lint_off -rule UNUSEDSIGNAL -file "*/asd_bank.sv" -match "*read_row*"
// macro model, mask is tied to all ones
lint_off -rule UNUSEDSIGNAL -file "*/fakeregfile_32x46.v" -match "*wmask_in*"
// record fields that the interpolation does not need
lint_off -rule UNUSEDSIGNAL -file "*/asd_interp_ctrl_points.sv" -match "*buf_rdata*"
lint_off -rule UNUSEDSIGNAL -file "*/asd_interp_ctrl_readout.sv" -match "*buf_rdata*"
