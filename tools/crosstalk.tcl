# Router's crosstalk-aware timing

# Count the neighbours that switch at the factor by which sign-off reads them
# (2), and keep the aim's other terms at the plain tables: the share on late
# data at 1, nothing for stacked inputs, pins or port growth, no fitted
# terms, and clocks left as the constraints give them. Timing then differs
# from plain timing by crosstalk alone.
proc crosstalk_on {} {
  set_signoff_aim -coupling 2 -share 1 -early 1 -stacks 0 -ports 0 -pins 0
  set_signoff_parts -follow_tree 0 -fitted_terms 0 -crosstalk_terms 1
}

# Leave the same aim in force without crosstalk
proc crosstalk_off {} {
  set_signoff_parts -crosstalk_terms 0
}

# Couplings that the parasitics hold: nets listed, nets in all, wire and
# coupled capacitance in fF
proc coupling_sums {} {
  with_output_to_variable text {report_net_couplings}
  if {![regexp -line {^(\d+) of (\d+) nets have their couplings listed} $text -> listed nets]
      || ![regexp -line {^Wires have ([-0-9.]+) fF, coupled ([-0-9.]+)} $text -> wire coupled]} {
    error "crosstalk: the coupling summary was not understood: $text"
  }
  list $listed $nets $wire $coupled
}
