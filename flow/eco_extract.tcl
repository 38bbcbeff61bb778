# The first ECO round's result, extracted with its fill for the second.
set final_input 7_eco
set final_output 7_eco_final
source flow/final.tcl
