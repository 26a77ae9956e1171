# one sample bit moved from the notch to the west edge
/^  PIN dac_data\[5\]$/,/^  END dac_data\[5\]$/s/RECT .*/RECT  0 400 1 400.3 ;/
