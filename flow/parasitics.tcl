# sign-off's extraction: the kit's rules, these cut resistances in ohm, and the capacitance
# scaled by corner
set ::tse_cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set ::tse_rc_scale {slow 1.12 fast 0.88}

proc tse_cut_resistance {} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} $::tse_cut_ohms { [$tech findLayer $layer] setResistance $ohms }
}

# a copy of the SPEF for each corner, its capacitance unit scaled
proc tse_corner_spefs {spef} {
  set file [open $spef]
  set text [read $file]
  close $file
  foreach {corner scale} $::tse_rc_scale {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
      error "no *C_UNIT 1 PF line in $spef"
    }
    set file [open [file rootname $spef]_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
  }
}

proc tse_extract {spef} {
  tse_cut_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  tse_corner_spefs $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file rootname $spef]_$corner.spef
  }
}
