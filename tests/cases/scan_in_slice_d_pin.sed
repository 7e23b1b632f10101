# ============================================================================
# scan_in_slice_d_pin.sed : slice scan_in[0] also on a functional D pin
# ============================================================================
# coef_credit is clocked from clk without a clock gate, so the capture with
# scan_in toggling takes a 1 into it where the low capture takes a 0.
/ \\coef_credit\$_SDFF_PN0_  (/,/;/s/\.D([^)]*)/.D(scan_in[0])/
