`verilator_config
// configuration fields that the receiver does not copy
lint_off -rule UNUSEDSIGNAL -file "*/rtl/asd_rx.sv" -match "*config_word*"
