# a side area on Metal2, which the kit's antenna rules do not count
/^  PIN trig\[0\]$/,/^  END trig\[0\]$/s/ANTENNAPARTIALMETALAREA \(.*\) LAYER Metal2 ;/ANTENNAPARTIALMETALSIDEAREA \1 LAYER Metal2 ;/
