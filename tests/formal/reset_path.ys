# ----------------------------------------------------------------------------
# reset_path.ys -- top level with its units as boxes, reset wires exposed
# ----------------------------------------------------------------------------

read_slang --top asd_top --blackboxed-module asd_apb_regs --blackboxed-module asd_config_cdc --blackboxed-module asd_buffer_arb --blackboxed-module asd_sram_sp_256x128 --blackboxed-module asd_sequencer --blackboxed-module asd_rx --blackboxed-module asd_reencode --blackboxed-module asd_interp_ctrl --blackboxed-module asd_bank --blackboxed-module asd_factor --blackboxed-module asd_score --blackboxed-module asd_tx --blackboxed-module asd_counters sources.sv
hierarchy -top asd_top
proc
flatten
expose w:reset_top_n w:reset_factor_n
delete t:asd_*
opt_clean
setundef -undriven -zero
write_json top.json
