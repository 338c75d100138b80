# Layout constraints of the top: functional mode with scan_en free

source $::env(TOP_SDC)

# The functional file holds scan_en at 0. Freed here, the scan inputs of the
# flops and lockup latches are timed at the core clock, so the chains get
# hold repair that the shift mode at sign-off needs. test_mode stays at 0,
# because freeing it would time the reset ports through the bypass
# multiplexers into every reset pin.
unset_case_analysis [get_ports scan_en]
