# The period of clk in function mode (ps), the one setting of the speed grade. Release 1.5 runs clk at 833 ps
# (1.2 GHz) at SS; every bound below that counts in core periods derives from it.
set clk_period 833
