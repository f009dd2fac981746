# Weaver-TLDL functional mode of the 1.5 GHz speed grade (ps, fF)
#
# The block's functional constraints at a core period of 666.7 ps. Every
# figure that derives from the core period follows it there; the other
# clocks, the port budgets and the derates are the released block's.

set core_clk_period 666.7
source [file join [file dirname [info script]] func.sdc]
