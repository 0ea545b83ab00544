# The flow's finish step on the last round's database, timed at the ECO's period.
set clk_period $::env(ECO_PERIOD)
source $::env(FLOW_LIB)/finish.tcl
