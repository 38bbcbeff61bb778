set final_input 7_eco2
set final_output 7_final
source flow/final.tcl
