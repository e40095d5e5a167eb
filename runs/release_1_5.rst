Release 1.5
===========

Release 1.5 adds STATUS[5] SMP_GAP and raises the ID's revision field to 0x02, made in metal alone on the
release 1.4 routed database with 21 of its spare cells (plan, section "Release 1.5"). The 1.4 flow, RTL,
testbench and level ``danube_acq`` are unchanged and still signed off; the change is judged by the level
``danube_acq_metal``. Unless a line says otherwise, the figures come from ``make signoff`` at the release bars
from a clean checkout (run record "Sign-off from a clean checkout", ``runs.csv`` row ``release_1_5``); the
working build's figures that led to the choices are named as such.

Which spare took which function
-------------------------------

``flow/metal_change.tcl`` holds every connection, and the plan's section "Release 1.5" has the table cell by
cell. In short:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - cluster
     - cells taken
     - function
   * - ``spare_c1_r5`` (west, beside RUN and the write decode)
     - 3 NAND2, 3 INV, AOI22, NOR2, BUFx4, SDFHx1 (``dff0``)
     - the flag and its next state; flag & (address == STATUS) sent east on the BUFx4; the inverter pair of
       the scan hop
   * - ``spare_c6_r5`` (east, beside the access state and ``held_rdata[5]`` and ``[9]``)
     - 3 NAND2, 3 INV, 2 OAI22 (as NAND2)
     - the read term in EXEC, the two legs of ``held_rdata[5]``'s load gate, bit 9 of ID
   * - ``spare_c2_r5`` (beside ``held_rdata[8]``)
     - NAND2, INV, BUFx4
     - bit 8 of ID; the ID read term sent east

The picture ``metal_change.png`` beside this record (``make runs/metal_change.png``, ``flow/metal_picture.py``,
drawn from the layout of the release run) shows the 21 spares taken in red, the flag's flop in yellow, the
free spares in light blue and, in blue, the 374 wire segments of the 40 changed nets that the 1.4 layout does
not have (284 segments of those nets are 1.4's). The three clusters lie on the top row of clusters: two west
beside RUN and bit 8, one east beside the access state, joined on M5 by the flag's read term and the ID read
term sent east. The picture was drawn at commit 773acde, after the release commit; it changes no layout.

.. image:: metal_change.png
   :alt: Release 1.5 change on the routed block: taken spares in three clusters on the top row, the new wires between them

Nets and routing
----------------

The stage made 21 nets and changed the pins of 19 (``build/metal/reports/metal_nets.txt``). Eight lost a pin
and were routed anew: the three clusters' tie nets, ``_1833_``, ``_1921_`` (the two legs of ``held_rdata[5]``'s
load gate), ``_1848_`` and ``_1857_`` (the next states of ``held_rdata[8]`` and ``[9]``) and ``_0332_`` (the
scan hop). Eleven gained a pin and kept their wires: ``_0594_``, ``_1622_``, ``_1759_``, ``_1933_``,
``_2251_``, ``_2704_``, ``_3158_``, ``u_cfar._02640_``, ``u_input._0351_``, ``u_power._03080_`` and the chain's
enable ``net567``. None of the 40 has M6 or M7 wiring. The other 67,078 nets were held as fixed shapes, and the
splice check found every component, every unchanged net and all M6/M7 wiring as in the 1.4 DEF. The route
had no violations and the stage took about 70 s.

New paths against the budget
----------------------------

Budget from the 1.4 layout (``make metal-budget``) and the stage's own timing of the change
(``metal_paths.txt``, the stage's extraction):

.. list-table::
   :header-rows: 1

   * - endpoint
     - 1.4 setup at SS / hold at FF
     - 1.5 setup at SS / hold at FF
   * - ``held_rdata[5]`` D
     - +252.2 / +43.0 ps
     - +250.4 / +46.4 ps
   * - ``held_rdata[8]`` D
     - +280.0 / +52.5 ps
     - +203.4 / +83.8 ps
   * - ``held_rdata[9]`` D
     - +277.5 / +43.0 ps
     - +212.8 / +60.9 ps
   * - flag flop D
     - (new)
     - +419.6 / +44.5 ps
   * - scan input after the flag flop, shift
     - (new)
     - +9,820.2 / +16.4 ps

Bit 5 took nothing from its budget, since the join is off the read multiplexer's path. On the stage's own
timing bits 8 and 9 spent 77 and 65 ps on two x1 gates each, as the budget allowed.

Timed with the metal level's own sign-off extraction and effective constraints in the functional mode
(``flow/metal_budget.tcl`` on ``build/metal/final.odb`` and the record run of the level, ``runs.csv`` row
``record_1_5``):

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup at SS
     - hold at FF
   * - ``held_rdata[5]`` D
     - +252.3 ps
     - +45.8 ps
   * - ``held_rdata[8]`` D
     - +215.5 ps
     - +82.2 ps
   * - ``held_rdata[9]`` D
     - +224.5 ps
     - +59.6 ps
   * - flag flop D
     - +428.0 ps
     - +43.7 ps
   * - flag flop SI
     - +823.7 ps
     - +19.9 ps
   * - SI of the flop after it (``u_regs.g_code_word[0].value[4]``)
     - +823.0 ps
     - +15.9 ps

On the sign-off's timing bits 8 and 9 spent 64.5 and 53.0 ps and bit 5 none. The block's worst paths are
1.4's: setup +88.0 ps (func, SS) and hold +15.1 ps (func and shift, FF).

Layers
------

``make gds-layers`` against the 1.4 GDS: V1, M2, V2, M3, V3, M4, V4 and M5 changed; M1, V5 to M9 and every
layer below M1 are unchanged. These are the masks to remake.

Tests added
-----------

The patched bench (``eco/bench.patch``) adds five tests to five of the twelve runs of ``eco/design.json``:
``gap_held`` (ID, smp_valid held at 1, idle gaps), ``gap_edges`` (the set, clear and RUN edges measured at the
ports, set and clear at one edge, every STATUS write but bit 5), ``gap_single`` (review row G1),
``gap_reset_smp`` and ``gap_reset_reg`` (each reset alone, in traffic and in a gap, and the first access after
it). Every STATUS read of every run is held to what the flag must or may be. Five locked expectations changed,
each for ID[15:8] or bit 5 (``ID_VALUE``; four STATUS reads of ``basic``, whose random gaps now set the
flag). ``make metal-bench-selftest`` fails each new test on 1.4's RTL and catches a clear that wins over a set
and a flag set from BUSY. On the patched copy the sign-off's coverage is 100% of lines and branches and 29 of
30 mutants and 20 of 20 control mutants are killed; the survivor is 1.4's (``u_dft0.product_valid``).

CI
--

``.ci/run`` on a clean checkout of commit cb4fe8a beside the locked files, with an empty HOME, passed all 21
steps in 552 s; among them the release's ``metal-src`` (the patches apply, 0 s), ``metal-model`` (7 s),
``metal-bench-selftest`` (396 s) and ``metal-function`` (the metal level's design, bench and coverage checks
of the sign-off command on the patched copy, 186 s), beside the 1.4 checks. The metal level's mutants run in
its sign-off only. The lanes run side by side, and the first level's function lane (lock, design, bench,
coverage and mutants, 552 s) is the whole of it. A trial at commit 3bf7c62 took 768 s, and the run at commit
3c73e92, which lets ``make handoff`` build the 1.5 package beside 1.4's, passed all 21 steps in 487 s.

Targets, 1.4 against 1.5
------------------------

From the record runs of the two levels on the same working build (``runs.csv`` rows ``record_1_4``,
``record_1_5``) and the project's scripts on each database; the release run from a clean checkout gave the
same figures (run record "Sign-off from a clean checkout").

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - target
     - 1.4 (``danube_acq``)
     - 1.5 (``danube_acq_metal``)
   * - setup at SS, func and shift
     - +88.0 ps, +738.9 ps
     - +88.0 ps, +738.8 ps
   * - hold at FF, func and shift
     - +15.1 ps
     - +15.1 ps
   * - clk_smp skew (sign-off), mean arrival at SS
     - 44.0 ps, 258.8 ps
     - 44.0 ps, 258.8 ps
   * - own clock report: skew, latest insertion
     - 49.0 ps, 306.9 ps
     - 49.0 ps, 306.9 ps
   * - power on the workload (goal 70 mW)
     - 65.552 mW
     - 65.553 mW
   * - static IR drop, VDD
     - 1.56%
     - 1.56%
   * - rules report
     - 0, 0 um, 0
     - 0, 0 um, 0
   * - SLVT share
     - 9.76%
     - 9.76% (no cell changed)
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0
   * - frozen against the start
     - ports, pins, pin order, outline unchanged against 1.1
     - base layers, clock tree, ports, pins, pin order, outline and V5 to V7, M6, M7 unchanged against 1.4;
       0 cells added, removed, resized or moved, 40 nets rerouted
   * - placed cells, wire length
     - 62,221, 471,782 um
     - 62,221, 472,177 um
   * - timed endpoints
     - 68,576
     - 68,580
   * - spare report
     - 920 free, reach 32.751 um
     - 21 taken, 899 free, reach over free clusters 32.751 um
   * - scan
     - 18 chains, chain 2 of 970
     - 18 chains, chain 2 of 971 with the flag's flop
   * - coverage, mutants
     - 100%, 29 of 30 and 20 of 20
     - 100%, 29 of 30 and 20 of 20 on the patched copy
   * - equivalence (own proof)
     - placed netlist with the RTL, 32 to 50 s
     - changed netlist with the patched RTL, 33 s (24 s in the release run)
   * - synthesized cells (the level's reference)
     - 53,116
     - 53,429 (the patched RTL)

What failed on the way
----------------------

- Routing as release 1.1's ECO ended (unchanged nets without M6/M7 wiring held below M6, those with it giving
  way last) moved the M6/M7 wiring of seven nets in the first trial, five of them because the change cut pins
  from nets with M6/M7 wiring (``_1787_`` for bit 8's address-0 leg, ``_1855_`` for bit 9), and of one or two
  unchanged nets in the next trials (``_1048_``, then ``_1756_``: a VIA56 moved 0.19 um). The ID joins moved
  to the load gates' outputs, the change stopped using nets with M6/M7 wiring (``net1860``, ``net2035``,
  ``net3335``), and every unchanged net is now held as fixed shapes.
- The first hop into the next scan flop had 6.8 ps of hold at FF in the stage's timing; the cluster's
  inverter pair gives 16.4 ps.
- The first read term used ``net8364`` as !EXEC, read from a table of states that left ``surface_ack`` at 0.
  That net is !(EXEC or surface load), so a surface load at address 2 with the flag set would have written 1
  into ``held_rdata[5]``. The sign-off's equivalence and rtl checks both found it (1 of 16,634 registers
  differs, ``u_regs.held_rdata[5]``); the term now takes EXEC from ``_1622_`` and the read from
  ``access_we``'s QN, and 3,000 random register states agree with the intended function.
- The project's own equivalence proof gave no answer in 862 s and 876 s while the flag's flop kept its spare
  name, once on the faulty netlist and once on the fixed one; with the flop renamed in a copy it proves the
  netlist equal in 33 s.
- The first free-reach rule failed the spare report on the change, since a cluster's only BUFx4 taken leaves
  48.654 um to the next one. The 35 um bar now applies to the clusters that still hold a free gate or flop;
  the reach of each kind is a figure.
- The first whole ``make signoff`` of the release (commit 5c97fa1) gave each level's sign-off command 7 jobs;
  the two ran out of the machine's 47 GB and the first level's was killed after 364 s, and the metal level's
  power table counted the flag's flop as a spare. Commit cb4fe8a sets 4 jobs each and counts the flop with the
  registers, and ``make signoff`` at that commit passed on both levels (run record "Sign-off from a clean
  checkout").
- The reset simulation of the routed netlist first failed to build (no model for the taps) and then on the
  scan outputs, which are the chains' last flops and have no reset.

What stays unchecked
--------------------

- No test patterns are generated for the new logic; the shift simulation shows only that chain 2 shifts.
- Nothing compares the 1.4 layout as make rebuilds it with the 1.4 hand-off package's GDS; the layer
  comparison takes the rebuild.
- The per-kind free reach of BUFx4 (48.654 um) and of NAND2, INVx1 and OAI22 (36.180 um) is held to no limit.
- A gap with BUSY at 1 after an abort was not seen at the ports, since BUSY had fallen by the first read; only
  a gap at the abort's own edge is checked.
