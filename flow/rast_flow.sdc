# Functional constraints as signed off, with scan_en and test_mode left free. Held by
# case analysis, their nets would be constants to timing repair, so the scan enable of
# every register would stay one unbuffered net and the shift paths would get no hold
# repair. The ports take no budget, since both are static during a functional test.
source constraints/rast_func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_input_delay {*}$core_clock 0 [get_ports {scan_en test_mode}]

# Shift mode times the resets as plain inputs from the mean clock arrival, because
# test_mode takes them straight from the pins, so their paths into the synchronizers get
# hold repair here on the same terms.
unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0 [get_ports ring_rst_n]
