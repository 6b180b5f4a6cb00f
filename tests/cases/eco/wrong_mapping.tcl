# the ECO's mapping with two faults for the mapping check's self-test: a2111oi loses its inversion, and
# dlygate4sd3_1 gets a single cell that is faster at the fast corner
set decomposition {
  a2111o  {a211o or2}
  a2111oi {a211o or2}
  o2111a  {o211a and2}
  o2111ai {o211a nand2}
}

set delay_replacement {
  dlygate4sd1_1  {clkdlybuf4s25_1}
  dlygate4sd2_1  {clkdlybuf4s25_1}
  dlygate4sd3_1  {clkdlybuf4s50_1}
  dlymetal6s2s_1 {clkdlybuf4s15_1}
  dlymetal6s4s_1 {clkdlybuf4s25_1}
  dlymetal6s6s_1 {clkdlybuf4s50_1}
}
