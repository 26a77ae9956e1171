# one sample bit with no diffusion area behind it
/^  PIN dac_data\[5\]$/,/^  END dac_data\[5\]$/s/ANTENNADIFFAREA .*/ANTENNADIFFAREA 0 ;/
