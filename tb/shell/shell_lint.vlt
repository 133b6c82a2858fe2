`verilator_config
lint_off -file "rtl/link/*"
lint_off -file "sim/ecp5/*"
