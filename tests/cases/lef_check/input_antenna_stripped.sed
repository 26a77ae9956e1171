# the antenna figures dropped from one stream input
/^  PIN s_axis_tdata\[3\]$/,/^  END s_axis_tdata\[3\]$/{/ANTENNA/d}
