# The 1 GHz speed grade. Read ahead of func.sdc, which takes the core clock's
# period from here, in ps, and scales the core-clock port budgets with it.
set ::imr_clk_period 1000
