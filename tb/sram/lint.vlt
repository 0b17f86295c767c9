`verilator_config
// shared package constants that a single unit does not use
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/*"
lint_off -rule UNUSEDPARAM -file "*rtl/capture/capture_pkg.sv"
// read by synthesis as an attribute
lint_off -rule UNUSEDPARAM -file "*rtl/common/async_fifo.sv" -match "*RAM_STYLE*"
// the arbiter's issue register takes the SRAM reset as data, the rest of the unit as a reset
lint_off -rule SYNCASYNCNET -file "*rtl/sram/corner_turn.sv" -match "*sram_reset*"
