# the scan input of one flop is tied low
/[\\.]u_sum\.dac_data\[10\]\$_DFF_PN0_ /,/;/ s/\.SCD([^)]*)/.SCD(1'b0)/
