=======================
Danube-ACQ integration
=======================

Danube-ACQ is one flat hard block, ``danube_acq``, for the anchor chip's top level. These notes give what
the chip's integration needs beyond the port and register tables of "Danube-ACQ ports and registers".

Outline and pins
================

The outline is fixed at RTL freeze: a die of 227.136 x 152.820 um, (0, 0) to (227.136, 152.820), with the
core at (2.160, 2.160) to (224.964, 150.660). Every signal pin is a 0.024 x 0.084 um rectangle on the die's
edge. Exact positions are in the abstract. Since release 1.2 the pins are held at release 1.1's places, so the
abstract has not changed since release 1.0.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - clock
   * - west
     - ``clk_smp``, ``rst_smp_n``, ``smp_valid``, ``smp_data[31:0]``
     - M4
     - clk_smp (``rst_smp_n`` asynchronous)
   * - east
     - ``rpt_valid``, ``rpt_data[63:0]``, ``rpt_ready``
     - M4
     - clk_smp
   * - north
     - ``clk_reg``, ``rst_reg_n``, ``reg_req``, ``reg_we``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``
     - M5
     - clk_reg (``rst_reg_n`` asynchronous)
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[17:0]``, ``scan_out[17:0]``
     - M5
     - in shift, chains 0 to 16 on clk_smp and chain 17 on clk_reg; static in the functional mode

Routing over the block
======================

Signals of the block use M1 to M7, and its supply straps M8 and M9. Every third M7 track is left to the chip.

.. list-table::
   :header-rows: 1

   * - layer
     - what the chip may use over the block
   * - M7
     - the reserved tracks: pitch 0.192 um (three M7 tracks of 0.064 um), the first at x = 0.032 um from the
       die's west edge, 1,183 tracks over the full height, each for a wire of 0.032 um; the other two tracks
       of each three are obstructed in the abstract
   * - M8
     - the space between the block's horizontal supply straps, at the kit's spacing from them
   * - M9
     - the space between the block's vertical supply straps, at the kit's spacing from them
   * - M1 to M6
     - nothing; the abstract obstructs them over the die but for a window at each pin

The rules report in the hand-off package shows no block shape on a reserved track (0 of 14,255 M7 shapes in release 1.4),
and ``make check-abstract`` shows every reserved track open in the abstract.

Supply
======

The supply pins are the block's own M8 and M9 straps, VDD and VSS in pairs, which the chip's grid joins from
above.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch of a pair
     - offset from the core edge
     - straps per net
   * - M8
     - horizontal
     - 1.6 um
     - 10.8 um, 2.0 um apart
     - 3.8 um (first VDD at y = 5.96 um)
     - 14
   * - M9
     - vertical
     - 1.6 um
     - 10.8 um, 2.0 um apart
     - 3.8 um (first VDD at x = 5.96 um)
     - 21

The static IR-drop limit is 2.5% per rail, and the block, being one flat level, takes the whole budget. The
sign-off reads 2.10% with every strap of the top layer fed, at the sustained workload's power (82.3 mW,
run record "Sign-off from a clean checkout"). That leaves 0.40% of the budget for the drop in the chip's
grid down to the block's straps. The power
analysis counts 2.5 mW for each 128x64 macro and 5 mW for each 256x128 macro.

Clocks
======

clk_smp (1,001.6 ps) and clk_reg (8,012.8 ps) are asynchronous to each other. The block's port budgets count
from the clock's arrival at its port registers, the registers that take an input or drive an output, so the
chip should balance each clock pin against these arrivals. ``make handoff`` writes them at both corners
(``clock_arrival_SS.txt``, ``clock_arrival_FF.txt``), nominal, with the routed parasitics and without the
constraints' on-chip-variation derates.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - port registers
     - earliest (ps)
     - latest (ps)
     - mean (ps)
     - sign-off's mean (ps)
   * - clk_smp
     - SS
     - 140
     - 243.9
     - 279.1
     - 268.4
     - 262.8
   * - clk_smp
     - FF
     - 140
     - 156.9
     - 178.4
     - 172.3
     - 169.4
   * - clk_reg
     - SS
     - 80
     - 78.6
     - 84.5
     - 84.2
     - 81.6
   * - clk_reg
     - FF
     - 80
     - 46.0
     - 49.4
     - 49.1
     - 47.8

The last column is the sign-off's own mean arrival over all the clock's registers, with its own extraction,
against which it holds each port register (release 1.7: the farthest clk_smp port register 10.3 ps from it
at SS, clk_reg 0.5 ps). The figures are those of release 1.7's layout, from ``make handoff`` and the whole
sign-off run with ``--record`` on its working build. The clk_smp insertion delay over every register and
memory clock pin is at most 350 ps by target: 311.0 ps at SS in the project's clock report.

Resets
======

.. list-table::
   :header-rows: 1

   * - pin
     - domain
     - assertion and release
     - pulse
     - other rules
   * - ``rst_smp_n``
     - clk_smp
     - sampled by two plain flops of the domain (``u_rst_smp``), so both act on the domain's clock, two to
       three cycles after the pin's edge
     - low for at least 4 clk_smp cycles while the clock runs
     - ``smp_valid`` low from the fall of the pin until 4 clk_smp cycles after its rise, because the block
       counts valid samples from the first one after the reset
   * - ``rst_reg_n``
     - clk_reg
     - sampled by two plain flops of the domain (``u_rst_reg``), as above
     - low for at least 4 clk_reg cycles while the clock runs
     - a request still held on ``reg_req`` when the reset ends is taken as a new request

Either reset may come alone. What each does to the other domain's side of the register port is in
"Danube-ACQ ports and registers", section "Resets". With ``test_mode`` at 1 each domain's reset comes
straight from its pin. The timing constraint that the chip must add on each reset pin is in "Timing
models" below.

Scan
====

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - domain
     - length (flops)
   * - 0 to 16
     - ``scan_in[16:0]`` to ``scan_out[16:0]``
     - clk_smp
     - 970 (15 chains) or 971 (2 chains), 16,492 in all
   * - 17
     - ``scan_in[17]`` to ``scan_out[17]``
     - clk_reg
     - 131

In shift, ``scan_en`` and ``test_mode`` are 1, and both clocks run at 100 MHz (10 ns) from their own pins.
The shift mode's constraints (``danube_acq_shift.sdc``) give every port at least the functional sample-side
budgets, 420 ps in and 500 ps out. ``test_mode`` hands both internal resets to their pins. The chains invert
at every flop, because the kit's scan flop has only an inverted output, and each chain's order is in the
flow's report of the chains. Every chain is shifted through end to end on the final netlist by
``make scan-shift``.

Hand-off views
==============

``make handoff`` builds the views from the routed block and packs them into ``build/handoff/1.4/`` (and
release 1.5's package beside it, section "Release 1.5"), with the clock arrivals at the port registers, the rules report and the spare report on the routed database and a
``MANIFEST`` that lists
each file with its SHA-256 and size in bytes. The sign-off's ``rebuilt`` check holds the abstract and the two
timing models committed under ``views/`` equal to the built ones. ``make release`` checks an earlier
release's commit out under the build folder and runs its own make there, whose ``make handoff`` builds that
release's packages.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
   * - layout
     - ``danube_acq.gds``
     - the routed DEF merged with the cells' layouts; the memories are black boxes with their LEF pins
   * - netlist
     - ``danube_acq.v``
     - the final netlist, with the scan chains, tree, repair buffers and tap cells
   * - parasitics
     - ``danube_acq.spef``
     - one extraction of the routed block with the kit's typical RC rules
   * - abstract
     - ``danube_acq.lef`` (also ``views/``)
     - size and pins of the block; M1 to M6 obstructed over the die but for a window one track wider than
       each pin; on M7 only the two free tracks of each three obstructed, so the reserved tracks are open;
       nothing on M8 and M9 but the VDD and VSS straps, which are the supply pins
   * - timing models
     - ``danube_acq_ss.lib``, ``danube_acq_ff.lib`` (also ``views/``)
     - each corner in a session of its own, with the routed parasitics, from the functional constraints
       without the ports' driving cell and with each exception from one port to pins written from the
       port alone
   * - constraints
     - ``danube_acq_func.sdc``, ``danube_acq_shift.sdc``
     - each mode's constraints as the timer holds them once the tree is built
   * - clock arrivals
     - ``clock_arrival_SS.txt``, ``clock_arrival_FF.txt``
     - each corner in a session of its own, as in "Clocks" above
   * - rules report
     - ``rules_report.txt``
     - reserved-track shapes, clock trunk length off M6 and M7, and missing padding on the routed DEF, each 0
   * - spare report
     - ``spare_report.txt``
     - the spare clusters on the routed DEF: each cluster's box, centre and cells, each spare flop's clock
       net, the ties, and the largest distance from a placed cell to its nearest cluster

``make check-abstract`` holds the abstract to the routed DEF (size, every pin and its shapes) and to the
track rule (nothing within spacing of a reserved M7 track, every free track obstructed), and fails on the
raw abstract, which covers every layer (``make check-abstract-selftest``).

Release 1.1
-----------

Release 1.1 is an ECO on the 1.0 routed database, so the outline, the pins, the pin order, the supply
straps, the reserved M7 tracks and every 1.0 cell's place are those of 1.0. The 1.1 abstract is byte for
byte the 1.0 abstract, so the chip floorplan stays as it is. The ports keep their names and directions, and
the new register CFAR_FLOOR is reached through the register port like every other register. The clock
arrivals at the port registers moved by 0.1 ps at most (clk_smp 262.9 ps at SS and 169.7 ps at FF, nominal
means, from the 1.1 package), and the port budgets and the chip constraints of the reset pins are those of
1.0. The timing models are written anew from the ECO database, and ``make check-models`` holds them to it
as it holds 1.0's to the 1.0 database.

Release 1.2
-----------

Release 1.2 has the function of release 1.1 and a new layout in the same outline. The ports, the pins and
their order, the supply straps and the reserved M7 tracks are those of 1.1, and the 1.2 abstract is byte for
byte the 1.1 abstract. What changes at the boundary:

- Clock arrivals at the port registers (nominal means from the packages): clk_smp 262.6 ps at SS and
  167.1 ps at FF (1.1: 262.9 and 169.7 ps), clk_reg 101.7 ps at SS and 60.7 ps at FF (1.1: 111.4 and
  66.9 ps). The chip's clk_reg balance should follow the 9.7 ps earlier arrival.
- Timing models. Every arc is written anew from the new layout, so the chip must be timed again with the 1.2
  models. At SS the setup of ``smp_data`` grew by up to 71 ps and the clock-to-output of ``rpt_valid`` and
  ``rpt_data`` by up to 42 ps. The register port's and the scan ports' registers and chain ends are placed
  anew, so their figures moved further: the latest ``reg_rdata`` clock-to-output by up to +223 ps within its
  3.6 ns budget, and the ``scan_out`` clock-to-output by up to -270 ps. The sign-off's port checks hold every
  port to its budget.
- Reset pins. The bounds that the chip must add (section "Timing models") are 784.1 ps on ``rst_smp_n`` and
  950.1 ps on ``rst_reg_n`` at SS, and 855.4 and 964.1 ps at FF (1.1: 785.1, 938.4, 858.0 and 957.0 ps).

Release 1.3
-----------

Release 1.3 clocks each memory macro through a gate of its own and lays the block out again in the same
outline. The function, the ports, the pins and their order, the supply straps and the reserved M7 tracks are
those of 1.2, and the 1.3 abstract is byte for byte the 1.2 abstract. What changes at the boundary:

- Clock arrivals at the port registers (nominal means from the packages): clk_smp 273.1 ps at SS and
  175.9 ps at FF (1.2: 262.6 and 167.1 ps), clk_reg 117.4 ps at SS and 72.6 ps at FF (1.2: 101.7 and
  60.7 ps). The tree was built anew, and its latency grew by about 10 ps on clk_smp and 16 ps on clk_reg.
- Timing models. Every arc is written anew from the new layout, so the chip must be timed again with the 1.3
  models. At SS the setup of ``smp_data`` fell by up to 109 ps and its hold grew by up to 58 ps, and the
  clock-to-output of ``rpt_valid`` and ``rpt_data`` grew by up to 22 and 38 ps. The register port's figures
  moved by up to 200 ps either way within its 3.6 ns budget, and the clocks' insertion in the models grew by
  16 ps (clk_smp) and 32 ps (clk_reg). The sign-off's port checks hold every port to its budget.
- Reset pins. The bounds that the chip must add (section "Timing models") are 779.5 ps on ``rst_smp_n`` and
  921.8 ps on ``rst_reg_n`` at SS, and 852.7 and 947.8 ps at FF (1.2: 784.1, 950.1, 855.4 and 964.1 ps).

Release 1.4
-----------

Release 1.4 adds spare cells for metal-only changes and lays the block out again in the same outline. The
function, the ports, the pins and their order, the supply straps and the reserved M7 tracks are those of 1.3,
and the 1.4 abstract is byte for byte the 1.3 abstract: the spare cells lie inside the core, under the same
obstructions. What changes at the boundary:

- Clock arrivals at the port registers (nominal means from the packages): clk_smp 265.6 ps at SS and
  168.5 ps at FF (1.3: 273.1 and 175.9 ps), clk_reg 102.6 ps at SS and 61.2 ps at FF (1.3: 117.4 and
  72.6 ps). The tree was built anew, about 8 ps earlier on clk_smp and 12 to 15 ps earlier on clk_reg.
- Timing models. Every arc is written anew from the new layout, so the chip must be timed again with the 1.4
  models. At SS the setup of ``smp_data`` grew by up to 73 ps and its hold fell by up to 40 ps; the
  clock-to-output of ``rpt_valid`` moved by under 2 ps and that of ``rpt_data`` by -48 to +20 ps. The
  register port's figures moved by up to 150 ps either way within its 3.6 ns budget, and the clocks'
  insertion in the models fell by 16 ps (clk_smp) and 32 ps (clk_reg). The sign-off's port checks hold every
  port to its budget.
- Reset pins. The bounds that the chip must add (section "Timing models") are 795.4 ps on ``rst_smp_n`` and
  949.7 ps on ``rst_reg_n`` at SS, and 864.6 and 963.8 ps at FF (1.3: 779.5, 921.8, 852.7 and
  947.8 ps).
- Spare cells. 46 clusters of 20 cells (two SDFHx1 flops, three each of NAND2x1, NOR2x1 and INVx1, two each of
  AOI22x1, OAI22x1 and XOR2x1, a BUFx4, a TIELO and a TIEHI, on LVT) stand on a grid of 25.002 by 25.110 um
  over the standard-cell area; no placed cell is more than 32.8 um from one. Their inputs are tied low, their
  outputs open, and their flops hang on the clk_smp tree. ``spare_report.txt`` in the hand-off package gives
  each cluster's box and cells. The chip sees them only as leakage and 92 more clk_smp sinks inside the block;
  a later metal-only change to the block uses them (plan, section "Metal-only changes") and keeps the base
  layers, the pins and the abstract.

Release 1.5
-----------

Release 1.5 is made in metal alone on the 1.4 routed database, with 1.4's spare cells. The base layers are
those of 1.4: every cell stands where 1.4 placed it, fill and taps included, and no layer below M1 changes.
The ports, the pins and their order, the outline, the supply straps, the reserved M7 tracks, the clock tree
and every M6 and M7 wire are those of 1.4, and the 1.5 abstract is byte for byte the 1.4 abstract. What
changes at the boundary:

- Registers. STATUS[5] is SMP_GAP (W1C, reset 0), set by a gap in ``smp_valid`` while RUN is 1, and ID[15:8]
  reads 0x02 in place of 0x01, so that software can tell the revisions apart. STATUS still resets to 0x008.
  The rules are in "Danube-ACQ ports and registers" as release 1.5 amends it.
- Masks. The new wires are on M2 to M5, with vias down to the cell pins. The layers whose shapes differ from
  1.4's, and so the masks to remake, are listed in ``gds_layers.txt``:

  V1, M2, V2, M3, V3, M4, V4 and M5 (``make gds-layers`` in the working build). M1, V5 to M9 and every layer
  below M1 are 1.4's.

- Scan. The flag's register is a spare flop on chain 2, which holds 971 flops in place of 970. The clk_smp
  chains hold 970 (14 chains) or 971 (3 chains), 16,493 flops in all. The added flop inverts like every
  other, so chain 2 now inverts from ``scan_in[2]`` to ``scan_out[2]``. ``scan_chains.txt`` gives the chains
  and the flop's place.
- Timing models. The models are written anew from the changed layout. Against the 1.4 models the largest
  change of any table value is 0.90 ps at SS (arcs of ``reg_rdata[1]``) and 0.38 ps at FF (working build).

The package is ``build/handoff/1.5/``, built by ``make handoff`` beside the 1.4 package (``make metal-handoff``
builds it alone), with the views and files of the 1.4 package and
two more: ``scan_chains.txt``, the change's chain report, and ``gds_layers.txt``, the layer comparison against
1.4. Its ``spare_report.txt`` lists the spares that the change took and the free ones left.


Release 1.6
-----------

Release 1.6 is for the chip's next base layers. Its function is release 1.5's, bit for bit at the ports
(STATUS[5] SMP_GAP, ID[15:8] = 0x02), now carried in the RTL, and the block is laid out again in the frozen
outline with the same scripts. The ports, the pins and their order, the outline, the supply straps and the
reserved M7 tracks are those of 1.4, and the 1.6 abstract is byte for byte the 1.4 abstract. What changes:

- Base layers. Every layer is new, so release 1.6 takes a full mask set. A metal-only change to a chip on
  the 1.4 base layers starts from release 1.5's commit (``make release RELEASE=1.5``), not from 1.6.
- Clock gating. Each beam tile's lane quads clock their accumulators and drain registers through gates of
  their own, which open only in the cycles in which those registers load. The workload's power falls from
  65.55 mW to the figure in the README's release 1.6 section.
- Spare cells. The full grid of 46 clusters (920 cells) is placed again, none of them taken.
- Scan. The chains are stitched anew by location, as for 1.4: 17 clk_smp chains of 972 or 973 flops (16,525 in
  all, with the flag's register and the 32 new drain term copies) and the clk_reg chain of 131.
- Timing models. The models are written anew from the 1.6 layout and differ from 1.4's and 1.5's. Each
  figure lies within the model check's 1 ps (looser) or 2 ps (stricter) of the 1.6 block's own timing, and
  the reset pins' chip constraints move (section "Timing models"): 796.6 ps on ``rst_smp_n`` and 935.9 ps on
  ``rst_reg_n`` at SS (1.4 and 1.5: 795.4 and 949.7 ps).
- Clock arrivals. clk_smp reaches the port registers at 263.6 ps at SS and 168.3 ps at FF (nominal means from
  the package; 1.4: 265.6 and 168.5 ps), clk_reg at 102.4 and 61.2 ps (section "Clocks").

The package is ``build/handoff/1.6/``, built by ``make handoff``, with the views and files of the 1.4 package.


Release 1.7
-----------

Release 1.7 mends three faults of release 1.6's function, and the block is laid out again in the frozen
outline. The ports, the pins and their order, the outline, the supply straps and the reserved M7 tracks are
those of 1.4, and the 1.7 abstract is byte for byte the 1.4 abstract. What changes:

- Function. These differ from 1.6 at the ports ("Danube-ACQ ports and registers"), and nothing else does:

  - An antenna sample of -8 - 8j at a gain of -128 in both parts now trims to 0 + 7j as the plan's number
    formats say. Release 1.6 gave 0 - 8j for it, and for no other sample and gain.
  - A CTRL write performed at the third rising clk_smp edge after the edge that takes a SINGLE run's last
    sample keeps its written value. Release 1.6 cleared RUN at the next edge, so a host that wrote
    RUN = 1 there read CTRL = 0 and no further run started.
  - A register request that the block has acknowledged when clk_smp is reset is acknowledged again after the
    reset with the data it had, and is not executed again. Release 1.6 executed it again and could change
    the read data while the port was capturing them.

- Base layers. Every layer is new, so release 1.7 takes a full mask set, as 1.6 does.
- Spare cells and scan. The 46 spare clusters are placed again, none of them taken. The chains are stitched
  anew by location, 17 clk_smp chains of 972 or 973 flops and the clk_reg chain of 131.
- Timing models. The models are written anew from the 1.7 layout. Each figure lies within the model check's
  1 ps (looser) or 2 ps (stricter) of the block's own timing, and the reset pins' chip constraints move
  (section "Timing models"): 786.2 ps on ``rst_smp_n`` and 960.8 ps on ``rst_reg_n`` at SS (1.6: 796.6 and
  935.9 ps).
- Clock arrivals. clk_smp reaches the port registers at 268.4 ps at SS and 172.3 ps at FF (nominal means
  from the package; 1.6: 263.6 and 168.3 ps), clk_reg at 84.2 and 49.1 ps (1.6: 102.4 and 61.2 ps; section
  "Clocks").

The package is ``build/handoff/1.7/``, built by ``make handoff``, with the views and files of the 1.4 package.


Timing models
=============

Each model holds the functional mode at one corner. ``scan_en`` and ``test_mode`` have no arcs, since the
mode holds them at 0, and the shift mode has no model. Both models use the one typical extraction, and
timing figures that rest on the SRAM macros' typical-only Liberty views are estimates.

``make check-models`` compares every setup, hold and clock-to-output figure of every port, and each
clock's insertion delay and minimum period, with the routed block's own timing at the same corner, and
then times each model in a top of its ports with the constraints below. Every figure of both 1.4 models
lies within 1 ps of the block's where the model is looser and 2 ps where it is stricter (872 figures a
corner, no miss; the method is in the run record "Timing models against the routed block"). ``make check-models-selftest`` plants faults in
copies of a model and must see each found.

The models' clock-to-output and clock insertion delays are nominal, while their setup and hold checks
already hold the block's derates. The chip's timer must therefore derate the model's delays as it derates
any cell's, by 0.95 early and 1.05 late at both corners, and must not derate its checks. Without the
derate the clock-to-output delays are 5% optimistic both ways (``rpt_valid`` at SS: 402.4 ps latest
against the block's 422.3 ps, 370.3 ps earliest against 351.9 ps).

The bounds on the synchronizers' first stages and on the ``held_*`` registers reach no port, so the chip
needs nothing for them: ``reg_req`` is first registered on clk_reg, and ``reg_ack`` and ``reg_rdata`` come
from clk_reg registers. The reset pins are bounded to the first stage of their synchronizer by 1,000 ps
with clock latency ignored and have no hold check. A Liberty arc cannot hold a bound that counts from no
clock, so the model gives each reset pin the clocked setup check to its first stage and no hold arc, and
the chip must add the bound.

.. list-table::
   :header-rows: 1

   * - port
     - exception in the block
     - what the model shows
     - constraint the chip must apply
   * - ``rst_smp_n``
     - ``set_max_delay 1000 -ignore_clock_latency`` and ``set_false_path -hold`` to ``u_rst_smp.stage1*/D``
     - setup to clk_smp of -83.8 ps at SS and -73.3 ps at FF; no hold arc
     - ``set_max_delay -ignore_clock_latency`` of 786.2 ps at SS and 857.7 ps at FF, and
       ``set_false_path -hold``, both to the pin
   * - ``rst_reg_n``
     - the same to ``u_rst_reg.stage1*/D``
     - setup to clk_reg of 48.3 ps at SS and 19.0 ps at FF; no hold arc
     - ``set_max_delay -ignore_clock_latency`` of 960.8 ps at SS and 972.6 ps at FF, and
       ``set_false_path -hold``, both to the pin

Setup and hold figures are for a rising pin. The timer subtracts the model's setup arc from a
``set_max_delay`` to the pin, so each value is the latest arrival that the block's bound allows at the
pin, counted from the reset's source with clock latency ignored, plus that arc. The latest arrivals are
870.0 ps on ``rst_smp_n`` and 912.5 ps on ``rst_reg_n`` at SS, which are 1,000 ps less the block's own
path from the pin to the first stage with its setup time (130.0 ps and 87.5 ps). The table's values are
release 1.7's (``make check-models`` on its layout). A chip with one set of
constraints for both corners takes the SS values, which are the smaller ones. ``make check-models``
prints these values for the current layout.

Figures on typical-only memory views
====================================

The kit gives the two memory macros a typical Liberty view only, which the flow, the sign-off and the models
use at every corner with a 10% derate on the macros' delays. These figures rest on it and are estimates:

- the setup and hold slack of every path into or out of a memory (worst +216.9 ps setup out of a power
  memory, +23.4 ps hold into a power memory; run record "Release 1.2 layout"), and the memories' minimum
  period;
- none of the models' arcs, since every path from or to a port ends at a register;
- the memories' power, which is the specification's fixed 2.5 or 5 mW a macro rather than the views', and
  therefore the IR drop that it feeds.
