# times in ps, capacitances in fF

# core clock at 1 GHz, with the ports, budgets and exceptions of the 850 MHz block
set core_period 1000
source constraints/tgen_func.sdc
