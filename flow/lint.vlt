`verilator_config
lint_off -file "rtl/ecp5/*"
lint_off -rule DECLFILENAME
lint_off -rule PINCONNECTEMPTY
lint_off -rule UNUSEDSIGNAL
lint_off -rule UNUSEDPARAM
lint_off -rule CMPCONST -file "rtl/lane/lane_twiddle_rom.sv"
// the set stages and the clocked stages of one synchronizer chain
lint_off -rule MULTIDRIVEN -file "rtl/top/reset_sync.sv"
