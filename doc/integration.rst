=======================
Danube-ACQ integration
=======================

Danube-ACQ is one flat hard block, ``danube_acq``, for the anchor chip's top level. These notes give what
the chip's integration needs beyond the port and register tables of "Danube-ACQ ports and registers".

Outline and pins
================

The outline is fixed at RTL freeze. At LANES = 10 it is a die of 227.136 x 152.820 um with a core of
222.804 x 148.500 um (run "Lane count"). The die width is a whole number of three M7 pitches, so the
reserved M7 pattern of the chip continues across the block unchanged.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - west
     - ``clk_smp``, ``rst_smp_n``, ``smp_valid``, ``smp_data[31:0]``
     - M4
   * - east
     - ``rpt_valid``, ``rpt_data[63:0]``, ``rpt_ready``
     - M4
   * - north
     - ``clk_reg``, ``rst_reg_n``, ``reg_req``, ``reg_we``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``
     - M5
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[17:0]``, ``scan_out[17:0]``
     - M5

The supply pins are the M8 and M9 straps of the block's grid (VDD and VSS). Signals use M1 to M7, and every
third M7 track counted from the die's west edge (track k with k mod 3 = 0) carries nothing of the block, so
the chip can route across it there. The abstract leaves those tracks open.

Clocks and resets
=================

clk_smp (1,001.6 ps) and clk_reg (8,012.8 ps) are asynchronous to each other. The block's budgets count
from the mean clock arrival at its port registers, so the chip's clock tree must deliver each clock to the
block's clock pin with the latency that the chip's own budget assumes. The block's clk_smp insertion delay is
at most 350 ps by target.

Each reset pin is asynchronous and synchronized inside, on assertion and release. It must stay low for at
least four cycles of its clock while the clock runs. ``smp_valid`` must stay low from the fall of
``rst_smp_n`` until four clk_smp cycles after its rise, because the block counts valid samples from the
first one after the reset as its time reference.

Scan
====

There are 18 chains: 17 on clk_smp (``scan_in[16:0]`` to ``scan_out[16:0]``, 969 or 970 flops each) and one
on clk_reg (``scan_in[17]`` to ``scan_out[17]``, 131 flops). In shift, ``scan_en`` and ``test_mode`` are 1
and both clocks run at 100 MHz from their own pins. ``test_mode`` hands both internal resets to their pins.
The chains invert at every flop, because the kit's scan flop has only an inverted output. The order of each
chain is written by the flow to its report of the chains.

Power
=====

The static IR-drop limit of 2.5% per rail is the block's whole budget, since it is one flat level. The
power analysis adds 2.5 mW for each 128x64 macro and 5 mW for each 256x128 macro to the cells' power from
the sustained workload.

Hand-off views
==============

``make handoff`` builds the views from the routed block into ``build/flow/handoff/``, and the sign-off's
``rebuilt`` check holds the abstract and the two timing models committed under ``views/`` equal to them.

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

``make check-abstract`` holds the abstract to the routed DEF (size, every pin and its shapes) and to the
track rule (nothing within spacing of a reserved M7 track, every free track obstructed), and fails on the
raw abstract, which covers every layer (``make check-abstract-selftest``).

Timing models
=============

Each model holds the functional mode at one corner. ``scan_en`` and ``test_mode`` have no arcs, since the
mode holds them at 0, and the shift mode has no model. Both models use the one typical extraction, and
timing figures that rest on the SRAM macros' typical-only Liberty views are estimates.

``make check-models`` compares every setup, hold and clock-to-output figure of every port, and each
clock's insertion delay and minimum period, with the routed block's own timing at the same corner, and
then times each model in a top of its ports with the constraints below. At commit 63ea5ee every figure
of both models lies within 1 ps of the block's where the model is looser and 2 ps where it is stricter
(run record "Timing models against the routed block"). ``make check-models-selftest`` plants faults in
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
     - setup to clk_smp of -100.6 ps at SS and -80.2 ps at FF; no hold arc
     - ``set_max_delay -ignore_clock_latency`` of 785.1 ps at SS and 858.0 ps at FF, and
       ``set_false_path -hold``, both to the pin
   * - ``rst_reg_n``
     - the same to ``u_rst_reg.stage1*/D``
     - setup to clk_reg of 57.6 ps at SS and 16.3 ps at FF; no hold arc
     - ``set_max_delay -ignore_clock_latency`` of 938.4 ps at SS and 957.0 ps at FF, and
       ``set_false_path -hold``, both to the pin

Setup and hold figures are for a rising pin. The timer subtracts the model's setup arc from a
``set_max_delay`` to the pin, so each value is the latest arrival that the block's bound allows at the
pin, counted from the reset's source with clock latency ignored, plus that arc. The latest arrivals are
885.7 ps on ``rst_smp_n`` and 880.8 ps on ``rst_reg_n`` at SS, which are 1,000 ps less the block's own
path from the pin to the first stage with its setup time (114.3 ps and 119.2 ps). A chip with one set of
constraints for both corners takes the SS values, which are the smaller ones. ``make check-models``
prints these values for the current layout.
