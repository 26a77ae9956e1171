# the sample bus's output delay raised from 2.5 to 6.5 ns, which leaves tse3's dac_data paths
# below the block's worst output path too
/^set_output_delay 2\.500000 .* -max .*dac_data/s/^set_output_delay 2\.500000 /set_output_delay 6.500000 /
