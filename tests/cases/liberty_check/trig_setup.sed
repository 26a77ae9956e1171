# the rising setup of trig[0] raised to 0.5 ns
/^ *pin("trig\[0\]") {$/,/^    }$/{
  /timing_type : setup_rising;/,/values(/s/values("[-0-9.]*")/values("0.50000")/
}
