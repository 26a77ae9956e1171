# one flop loses its scan enable and captures its functional input
/[\\.]u_sum\.dac_data\[10\]\$_DFF_PN0_ /,/;/ s/\.SCE([^)]*)/.SCE(1'b0)/
