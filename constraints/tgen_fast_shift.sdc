# times in ps, capacitances in fF

# crossings bounded by the 1 GHz core period, with the shift clocks of the 850 MHz block
set core_period 1000
source constraints/tgen_shift.sdc
