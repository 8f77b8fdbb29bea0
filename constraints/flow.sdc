# SCAN ENABLE
# The flow leaves scan_en free, so that the shift paths are timed at the
# functional clocks and get hold repair on the same tree. It is bounded as a
# static input meanwhile. Sign-off holds it by case analysis in every mode.
unset_case_analysis [get_ports scan_en]
# The tester moves scan_en between scan_clk edges, so it is bounded at half
# a scan_clk period, as the chain ports are.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports scan_en]
# Static input: no hold relation to any clock.
set_false_path -hold -from [get_ports scan_en]
