# ============================================================================
# scan_in_top_d_pin.sed : top scan_in[0] also on a functional D pin
# ============================================================================
# u_ingest.format_error_q has no clock gate, so the capture with scan_in
# toggling takes a 1 into it where the low capture takes a 0.
/ \\u_ingest\.format_error_q\$_SDFFE_PN0P_  (/,/;/s/\.D([^)]*)/.D(scan_in[0])/
