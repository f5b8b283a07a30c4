# deliberate test bug: the abstract loses the scan_out[15] pin
/^  PIN scan_out\[15\]$/,/^  END scan_out\[15\]$/d
