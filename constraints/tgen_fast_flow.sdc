# the 1 GHz grade's flow constraints, as the 850 MHz block's
set core_period 1000
source constraints/tgen_flow.sdc
