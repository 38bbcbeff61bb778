# A second ECO round on the first round's extracted result.
set eco_input 7_eco_final
set eco_output 7_eco2
source flow/eco.tcl
