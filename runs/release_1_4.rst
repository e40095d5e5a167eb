Release 1.4
===========

Release 1.4 spreads 46 clusters of spare cells over the standard-cell area for metal-only changes and lays
the block out again in the frozen outline (plan, sections "Release 1.4" and "Metal-only changes"). The RTL,
the synthesized netlist, the ports, the pins, the abstract and the macro places are release 1.3's. Unless a
line says otherwise, the 1.4 figures come from a whole sign-off run with ``--record`` on the working build of
the release 1.4 layout sources ("record run", ``runs.csv`` row ``record_1_4``) and the project's scripts on
the same database; the release run from a clean checkout rebuilt the same layout (run record "Sign-off from a
clean checkout"). The 1.3 figures are those of the 1.3 record and release runs (run record "Release 1.3").

Spare table
-----------

From ``make spare-report`` on the routed database (the same report is in the hand-off package). The grid has
nine columns from x = 13.554 um and six rows from y = 13.770 um, 25.002 by 25.110 um apart (463 sites by 93
rows). Eight points fall inside a macro and have no cluster: column 0, rows 1 to 4 (``u_fold_ram0`` to
``u_fold_ram3``) and column 8, rows 1 to 4 (``u_power_ram1``).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4
   * - clusters
     - 46 of 54 grid points
   * - cells a cluster
     - 20: SDFHx1 2, NAND2x1 3, NOR2x1 3, INVx1 3, AOI22x1 2, OAI22x1 2, XOR2x1 2, BUFx4 1, TIELOx1 1,
       TIEHIx1 1 (all LVT)
   * - cells in all
     - 920: SDFHx1 92, NAND2x1 138, NOR2x1 138, INVx1 138, AOI22x1 92, OAI22x1 92, XOR2x1 92, BUFx4 46,
       TIELOx1 46, TIEHIx1 46
   * - area added
     - 115.4 um2 (2.507 um2 a cluster), 0.35% of the core
   * - cluster size
     - 5.184 x 0.540 um, two rows
   * - moved from their point
     - 32 clusters, 4.05 um at most (``spare_c6_r3``); ``spare_c8_r5`` 1.24 um west, out of the east port
       band; row 0 one row up, out of the rows beside an M6 strap pair; columns 2 and 6 out of the fold and
       power halos and off the taps
   * - largest distance from a placed cell to its nearest cluster
     - 32.751 um (``output5233`` at the east edge, to ``spare_c8_r5``); limit 35 um; no cell farther
   * - nearest cluster to a port band
     - ``spare_c8_r5``, 0.044 um from the east band; the row 0 and row 5 clusters 2.4 and 1.1 um from the
       south and north bands
   * - spare flops' clocks
     - all 92 on clk_smp leaf nets, traced to the clk_smp pin through buffers and no gate
   * - ties
     - 1,932 spare inputs, each on its own cluster's TIELO net; 874 outputs open
   * - power on the workload
     - 0.116 mW (0.115 mW of it the spare flops' clock pins), from ``make power-table``

Each cluster's box and centre are in the report. The spare cells' lines of the DEF are byte for byte the same
after the floorplan and in the routed database. On the first spare layout (below) they were also the same
after ``make eco-selftest``, which repaired 18 ps of added hold uncertainty on the routed database with
2,316 buffers: repair, hold fixing and the ECO stage left every spare in place and unsized.

The 18 chains keep release 1.3's lengths (17 clk_smp chains of 970 or 971 flops and one clk_reg chain of 131),
and the 92 spare flops are on none (``make check-floorplan``, ``make scan-shift``). The stitch stage removed one
tie cell, the one that drove the scan outputs before stitching.

Targets, 1.3 against 1.4
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3
     - 1.4
     - run
   * - setup, func SS (sign-off)
     - +89.9 ps
     - +88.0 ps (``u_dft2.odd_sum`` to ``odd_product``)
     - record run
   * - setup, shift SS
     - +778.5 ps
     - +738.9 ps
     - record run
   * - hold, func and shift FF
     - +15.5 ps
     - +15.1 ps
     - record run
   * - clk_smp skew (sign-off)
     - 40.4 ps
     - 44.0 ps
     - record run
   * - own clock report, skew / insertion at SS (limits 80 / 350 ps)
     - 50.1 / 319.1 ps
     - 49.0 / 306.9 ps
     - ``make clock-report``
   * - port registers from the mean, func / shift at SS
     - 8.8 / 24.2 ps
     - 8.6 / 18.2 ps
     - record run
   * - SLVT share
     - 6.75% (4,138 of 61,274)
     - 9.76% (6,071 of 62,221)
     - ``make slvt-share``
   * - placed cells (no taps or macros)
     - 61,274
     - 62,221: 61,301 and the 920 spares
     - record run
   * - static IR drop, VDD / VSS
     - 1.56% / 0.86%
     - 1.56% / 0.87%
     - record run
   * - rules report
     - 0 / 0 um / 0 (197 trunk nets)
     - 0 / 0 um / 0 (193 trunk nets)
     - ``make rules-report``
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0
     - record run
   * - power on the workload (goal at most 70.0 mW)
     - 65.111 mW
     - 65.552 mW
     - record run; ``make power-table``
   * - cell area
     - 10,831.7 um2
     - 10,940.7 um2
     - record run
   * - synthesized cells
     - 53,116
     - 53,116 (the same netlist)
     - record run

Power by kind (``make power-table``, mW): clock 4.540, sequential 13.118, combinational 6.310, macros 41.584
(Liberty 11.584 and the IR figures 30.000), total 65.552, against 4.331, 12.979, 6.216, 41.586 and 65.111 in
1.3. Of the 0.44 mW added, 0.12 mW is the spares; the rest is the new layout's tree (0.21 mW more clock power)
and its repair. The SLVT share rose with the new placement's repair, as it had stood at 10.44% in 1.2; the
limit is 35%.

Clock report
------------

Own clock report (``make clock-report``, SS, the sign-off's constraints and derates, extracted wires): 16,594
clk_smp sinks (16,492 registers, ten memory pins and the 92 spare flops), earliest 257.9 ps, latest 306.9 ps,
skew 49.0 ps (margin 31.0 ps), insertion 306.9 ps (margin 43.1 ps). Both are inside 1.3's (50.1 and 319.1 ps).

- The early end is set by ``u_power.magnitude``, 66 registers of one leaf from 257.9 ps; 75 sinks in all lie
  below 265 ps, the other nine spare flops of the east middle clusters (columns 5 to 7; the earliest,
  ``spare_c6_r3_dff1``, at 262.9 ps). No memory pin is now the earliest sink: the memories lie at 271.2 to 304.1 ps.
- The late end is set by ``u_fold.write_data`` and its neighbours: 73 registers and the ``u_fold_ram1`` pin
  lie above 303 ps, the latest ``u_fold.write_data[26]`` at 306.9 ps.
- The spare flops lie at 262.9 to 298.7 ps, mean 280.5 ps, against the registers' mean of 283.5 ps.

Nothing was done about either end, since both margins came out inside 1.3's. The first spare layout (below)
gave 35.4 / 304.9 ps on a placement that differed only in one cluster's place, so this figure moves by about
14 ps of skew with small changes of placement.

Memories' clock table
---------------------

The choice was made again on the 1.4 placement by the rules of 1.3 (every tree net a candidate, a gate's
effect on its net's own loads charged, two gates a net, each um beyond 40 um counted as a ps). The tree stage's
choice at placement, and the routed arrivals from the own clock report (SS, ps):

.. list-table::
   :header-rows: 1

   * - memory
     - 1.3 net
     - 1.3 pin
     - 1.4 net (distance; its loads later)
     - 1.4 gate
     - 1.4 pin
     - 1.4 edge
   * - ``u_fold_ram0``
     - ``clknet_leaf_6``
     - 271.3
     - ``clknet_leaf_12`` (37.8 um; 7.5 ps)
     - 233.0
     - 297.2
     - 24.6
   * - ``u_fold_ram1``
     - ``clknet_5_0__f``
     - 310.0
     - ``clknet_leaf_13`` (31.2 um; 5.8 ps)
     - 240.8
     - 304.1
     - 25.8
   * - ``u_fold_ram2``
     - ``clknet_5_0__f``
     - 306.8
     - ``clknet_leaf_13`` (5.2 um; 1.9 ps)
     - 239.2
     - 300.6
     - 24.5
   * - ``u_fold_ram3``
     - ``clknet_4_1__f``
     - 285.6
     - ``clknet_5_3__f`` (13.4 um; 3.0 ps)
     - 226.0
     - 286.9
     - 24.5
   * - ``u_fold_ram4``
     - ``clknet_5_1_0``
     - 301.5
     - ``clknet_leaf_12`` (20.4 um; 3.3 ps)
     - 232.4
     - 295.9
     - 24.1
   * - ``u_fold_ram5``
     - ``clknet_leaf_6``
     - 269.0
     - ``clknet_4_2__f`` (46.8 um; 7.7 ps)
     - 216.1
     - 278.7
     - 25.1
   * - ``u_fold_ram6``
     - ``clknet_4_0__f``
     - 290.4
     - ``clknet_5_1__f`` (33.9 um; 6.2 ps)
     - 227.1
     - 288.9
     - 23.9
   * - ``u_fold_ram7``
     - ``clknet_4_0__f``
     - 287.2
     - ``clknet_5_1__f`` (9.3 um; 2.3 ps)
     - 226.1
     - 286.1
     - 26.9
   * - ``u_power_ram0``
     - ``clknet_4_3_0``
     - 289.9
     - ``clknet_4_11_0`` (15.4 um; 4.0 ps)
     - 209.1
     - 271.2
     - 24.6
   * - ``u_power_ram1``
     - ``clknet_4_2_0``
     - 285.3
     - ``clknet_6_6_0`` (6.4 um; 2.9 ps)
     - 228.1
     - 286.0
     - 27.0

Net names drop their ``_clk_smp`` suffix. Three nets took two gates each (``clknet_leaf_12``,
``clknet_leaf_13``, ``clknet_5_1__f``), so the two-gate bound decided three choices. Only ``u_fold_ram5``
paid for distance (46.8 um, 6.8 ps). At placement the tree stage read the pins at 307.2 to 325.3 ps against a
mean of 313.9 ps; extracted, they lie 13 to 42 ps earlier (31 to 37 ps in 1.3's trials). Every edge is 24 to 27 ps against the
macros' 227 ps limit, and the sign-off's electrical check passed with no pin over. The rules stand as they
were.

The tree stage moved 28 trunk cells out from under M6 strap pairs (36 in 1.3); no spare cluster stands in
those rows, and the rules report reads 0 um of trunk off M6 and M7.

Worst paths
-----------

``make worst-paths`` on the record run's database (setup at SS func, hold at FF func), 1.3 from its record
run:

.. list-table::
   :header-rows: 1

   * - group
     - setup, 1.3 / 1.4
     - hold, 1.3 / 1.4
   * - array register to register
     - +91.0 / +88.7 ps
     - +15.8 / +15.1 ps
   * - into the fold memory gates
     - +243.5 / +251.8 ps
     - +161.1 / +105.3 ps
   * - into the fold memories
     - +286.3 / +299.1 ps
     - +20.4 / +15.8 ps
   * - out of the fold memories
     - +156.1 / +207.5 ps
     - +201.3 / +203.7 ps
   * - into the power memories
     - +593.6 / +578.1 ps
     - +19.5 / +20.9 ps
   * - out of the power memories
     - +181.2 / +162.1 ps
     - +172.3 / +172.4 ps
   * - from smp inputs
     - +326.5 / +316.5 ps
     - +20.5 / +24.6 ps
   * - from rpt_ready
     - +107.7 / +137.4 ps
     - +29.3 / +26.2 ps

The path out of the fold memories regained 51 ps, since the fold pins now sit among the registers again.
Memory figures rest on the typical-only views and are estimates.

What failed on the way
----------------------

- The first spare layout (``runs.csv`` row ``spares_band_skip``) placed a cluster only where the snapped place
  cleared the port bands, so ``spare_c8_r5``, whose place touched the east band, jumped 14.4 um west past a
  tap. The spare report, on its first run, failed the reach: 43.3 um from a CFAR cell at the east edge. The
  stage now cuts the bands out of the free spans and slides the cluster along its span (1.24 um).
- The same stage built its bands from every pin shape, the supply straps' included, so the north band covered
  the whole north edge instead of the register port's span. It now takes signal pins alone.
- The first version of the stage also moved the points that fall inside the macros themselves, which put
  54 clusters on the floorplan, two of them in each row of the channels beside the west fold column and the
  east power memory. Seen at the floorplan, before any layout: such points now have no cluster.
- The stitch stage's removal of idle tie cells was changed before the first layout, so no run showed the
  spare TIEHIs removed; the spare report's master count would fail on it.

Not checked
-----------

- No metal-only change was made on this database; the plan's section "Metal-only changes" describes it, and
  its sign-off level is not yet written.
- The spare cells' own function is not simulated; they drive nothing, and the equivalence proofs take the
  netlist with them in.
- The power figure rests on the macros' typical-only views and the specification's fixed IR figure per macro,
  so it is an estimate.
