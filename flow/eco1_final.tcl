# The base's final stage, on ECO 1's database in build/eco1.
set final_input ../eco1/7_eco1
set final_output ../eco1/7_final
source flow/final.tcl
