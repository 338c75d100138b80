# Layout constraints of the engine: functional mode, scan left free

source $::env(ENGINE_FUNC_SDC)

# scan_en and test_mode are held by case analysis in the functional file.
# Freed here, the scan inputs of the flops are timed at the core clock, so
# the chains get hold repair and the shift mode at sign-off (40 ns) has
# margin.
unset_case_analysis [get_ports {test_mode scan_en}]
