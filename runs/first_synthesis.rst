First synthesis
===============

The first synthesis of the complete RTL, at LANES = 12 and SCAN_CHAINS = 18, against the functional
constraints at the slow corner with LVT, RVT and SLVT cells (``make synth``, 12 s on 4 threads).
Registers are kept as written, flops are mapped only to masters with a scan twin, and the 54 clock
gates of the RTL are all kept. The units whose registers the constraints name (the register file and
the port) are flattened, so their logic gates count with the top.

Counts by unit
--------------

============  ======  ======  ========  ==========================================
Unit          Cells   Flops   Area um2  Note
============  ======  ======  ========  ==========================================
u_beam (x8)   26,512   8,584   4,598.1
u_power        8,418   3,028   4,240.8  two 256x128 macros, 2,809.0 um2
u_cfar         8,370   2,551   1,323.4
u_dft (x4)     7,106   1,896   1,084.8
u_fold         2,069     388   3,039.7  eight 128x64 macros, 2,889.2 um2
u_input        2,024     351     277.3
u_seq            767     132     100.8
u_regs           482     466     140.1  flops only, logic counts with the top
u_regport        129     129      37.6  flops only, logic counts with the top
u_rst_smp          2       2       0.6
u_rst_reg          2       2       0.6
top            1,238       0      99.1
total         57,119  17,529  14,942.6
============  ======  ======  ========  ==========================================

The standard cells take 9,244 um2 before scan and 10,717 um2 with every flop as its scan twin. SLVT
cells are 5.8% of all cells.

Sizing
------

- At LANES = 12 the count is 57,119 cells, as the review expected for L = 12, and placement brings it
  to about 60,000. A lane is about 276 cells, so L = 10 would take roughly 4,400 cells off.
- clk_smp has 17,398 flops and clk_reg 131, so 17 clk_smp chains of 1,023 or 1,024 flops and one
  clk_reg chain of 131 follow from SCAN_CHAINS = 18.
- The floorplan script derives the outline from the netlist at 48%: cells after scan, taps and
  macros over the core, at 1.5:1. For this netlist it gave a core of 227.988 by 151.740 um and a die
  of 232.320 by 156.060 um (1,210 times 0.192 um).

Timing estimate
---------------

Synthesis estimated that clk_smp's period of 1,001.6 ps is missed by 73 ps on its own model of the
layout, on a path from ``u_cfar.record_count[7]`` to ``u_cfar.noise_total[21]``; with ideal clocks and
fan-out wire loads its worst slack was -105.9 ps. The placed timing is in ``first_placement.rst``.

A later synthesis of updated RTL gave 57,009 cells and 14,937.1 um2 with the same 17,529 flops, an
estimated miss of 26 ps, and 10,711 um2 of cells after scan; the placements of that record use it.
