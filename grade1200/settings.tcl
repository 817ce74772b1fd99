# clock tree
# Left to choose, the tree builder took the fastest buffers of all three
# libraries, 190 of 224 in SLVT (run r15). The grade gives it LVT ones.
set cts_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# repairs
# The repairs before routing put in 2,592 SLVT cells for release 1.0, while
# the routed design kept 47.8 ps at SS and no SLVT cell sat on a path under
# 40 ps (run r15). Until routing they choose from RVT and LVT alone.
set before_routing_dont_use {*_ASAP7_75t_SL}

# Without SLVT, the repairs also take the kit's clock inverters (CKINVDC)
# as repeaters on data nets, scan_en among them.
set repeater_masters {^(BUF|HB|INV|CKINV)}
