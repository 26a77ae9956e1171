# the sample bus's output delay raised from 2.5 to 4.5 ns
/^set_output_delay 2\.500000 .* -max .*dac_data/s/^set_output_delay 2\.500000 /set_output_delay 4.500000 /
