Timing models against the routed block
======================================

The layout tool warns, when it writes the hand-off timing models, that it leaves out path exceptions with
``-through`` or ``-to`` points and that the models may then be too tight. We compared both models with the
block's own timing to find out which arcs that changes, and whether any other arc is off.

The block was built from an empty build folder with ``make gds handoff`` at commit be96376 (two minutes
and 18 seconds with 4 threads; detailed routing ran with 4 threads instead of 8, and the models came out
byte-identical to the committed ones). ``make check-models`` and ``make check-models-selftest`` were
added at commit 5662d8e and run on that database.

Method
------

``make check-models`` times the routed database at each corner with the same cell libraries, the same
extraction and the same constraints as the model (the functional SDC without ``set_driving_cell``), once
with its path exceptions and once without them. For every port it takes the worst setup and hold
requirement relative to the clock at the clock pin (data delay plus setup time less the capture clock's
insertion, and the reverse for hold) and the latest and earliest clock-to-output delay, each for rising
and falling data. For each clock it takes the earliest and latest insertion delay and the minimum
period.

The model is read where the block was timed: ideal transitions at the ports (no driving cell in the
constraints) and 5 fF on the outputs (``set_load``). An output's load axis counts the net inside the
block, so its tables start at the pin's capacitance, and the 5 fF are added to it. The clock-to-output
and insertion delays of the model are nominal, while its setup and hold checks already hold the block's
derates, so the delays are derated by 0.95 and 1.05, as the chip's timer derates any cell. The model is
then also timed in a top of its ports in the layout tool with the constraints that the chip needs (see
"Danube-ACQ integration", section "Timing models"), which confirms both readings: that top gives the same
figures as the Liberty reading, to 0.01 ps.

A model may be looser than the block by 1 ps and stricter by 2 ps. The first covers the Liberty's
rounding and the straight-line reading between load points; the second allows for late clock-to-output
delays that come out up to 1 ps above the block's own on long output wires (scan_out[17]), a difference
that remains at the table's own load points and without derates, and which we have not traced.

First comparison (commit 5662d8e)
---------------------------------

Dropping every exception changes only eight figures, all on the reset pins. The crossing bounds (the
first stages of ``u_sync_req`` and ``u_sync_ack``, and the ``held_*`` registers) reach no port:
``reg_req`` is first registered on clk_reg by ``u_regport.pin_req``, and ``reg_ack`` and ``reg_rdata``
come from clk_reg registers. Every other figure of both models was within tolerance. The check failed
on the reset pins' hold arcs::

    MISS rst_reg_n hold fall: the model has an arc (10.44 ps) where the block has no check
    MISS rst_reg_n hold rise: the model has an arc (-17.53 ps) where the block has no check
    MISS rst_smp_n hold fall: the model has an arc (177.17 ps) where the block has no check
    MISS rst_smp_n hold rise: the model has an arc (159.01 ps) where the block has no check
    model compare: FAIL (882 figures, 4 misses)

The FF model showed the same four arcs (128.13 ps and 116.83 ps on ``rst_smp_n``). A chip that drives
``rst_smp_n`` from a clk_smp register would have had to hold the pin up to 177 ps after the clock edge,
against the block's ``set_false_path -hold``, and its hold repair would have padded the reset path.

Fix (commit 63ea5ee)
--------------------

The model's constraints now write each exception from one port to pins from the port alone
(``-from [get_ports rst_smp_n]``), which the model keeps. Before it writes the model, the script checks
that the port reaches those pins and nothing else. Each reset pin also reaches the test bypass gate of its
synchronizer, where the mode's ``test_mode = 0`` stops the path, and this is accepted as no check. The
models lost the four hold arcs and nothing else. The self-test sees the script refuse the same rewrite
for a bound from ``rpt_ready`` to ``u_cfar.rpt_valid``, since that port reaches 72 registers.

The setup arcs of the reset pins stay as clocked checks, because a Liberty arc cannot hold a bound that
counts from no clock. The chip adds the bound (see the integration notes), and the top around the model
with that bound gives the block's latest arrival at each reset pin exactly.

Result (commit 63ea5ee)
-----------------------

Both models pass, as Liberty and in the top. "Model" is the worst value of the group, "block" the
block's value of that arc, and "largest" the largest difference in the group (positive: the model gives
the larger number).

.. list-table:: SS
   :header-rows: 1

   * - group
     - figure
     - model (ps)
     - block (ps)
     - largest (ps)
   * - smp_* in (33)
     - setup / hold
     - -46.07 / 160.15
     - -46.07 / 160.15
     - 0.00 / 0.00
   * - rpt_ready
     - setup / hold
     - 73.51 / 151.81
     - 73.51 / 151.81
     - 0.00 / 0.00
   * - rpt_* out (65)
     - clock to output, max / min
     - 441.19 / 324.50
     - 441.04 / 324.57
     - +0.38 / -0.33
   * - reg_* in (46)
     - setup / hold
     - 160.11 / 36.38
     - 160.11 / 36.38
     - 0.00 / 0.00
   * - reg_* out (33)
     - clock to output, max / min
     - 271.88 / 190.84
     - 271.57 / 190.85
     - +0.35 / -0.15
   * - rst_* (2)
     - setup / hold
     - 57.58 / no arc
     - 57.58 / no check
     - 0.00 / none
   * - scan_in (18)
     - setup / hold
     - 113.02 / 138.82
     - 113.03 / 138.82
     - -0.01 / 0.00
   * - scan_out (18)
     - clock to output, max / min
     - 644.75 / 358.22
     - 643.74 / 358.30
     - +1.01 / -0.44
   * - scan_en, test_mode
     - any
     - no arc
     - no check
     - none
   * - clocks (2)
     - insertion, max / min
     - 274.32 / 61.37
     - 274.33 / 61.37
     - 0.00 / 0.00
   * - clocks (2)
     - minimum period
     - 1,041.70
     - 1,041.69
     - +0.01

.. list-table:: FF
   :header-rows: 1

   * - group
     - figure
     - model (ps)
     - block (ps)
     - largest (ps)
   * - smp_* in (33)
     - setup / hold
     - -60.55 / 123.10
     - -60.55 / 123.10
     - 0.00 / 0.00
   * - rpt_ready
     - setup / hold
     - 11.79 / 111.49
     - 11.79 / 111.49
     - 0.00 / 0.00
   * - rpt_* out (65)
     - clock to output, max / min
     - 254.98 / 198.84
     - 254.64 / 198.87
     - +0.42 / -0.04
   * - reg_* in (46)
     - setup / hold
     - 63.14 / 26.86
     - 63.14 / 26.86
     - 0.00 / 0.00
   * - reg_* out (33)
     - clock to output, max / min
     - 143.07 / 106.28
     - 142.91 / 106.28
     - +0.17 / -0.10
   * - rst_* (2)
     - setup / hold
     - 16.28 / no arc
     - 16.28 / no check
     - 0.00 / none
   * - scan_in (18)
     - setup / hold
     - 41.30 / 112.30
     - 41.30 / 112.30
     - 0.00 / 0.00
   * - scan_out (18)
     - clock to output, max / min
     - 324.89 / 213.18
     - 324.45 / 213.21
     - +0.44 / -0.27
   * - scan_en, test_mode
     - any
     - no arc
     - no check
     - none
   * - clocks (2)
     - insertion, max / min
     - 185.62 / 42.61
     - 185.62 / 42.61
     - -0.01 / 0.00
   * - clocks (2)
     - minimum period
     - 571.05
     - 571.05
     - +0.01

Without the chip's derate the model's delays are 5% off on the optimistic side: before derating, the
SS model gives ``rpt_valid`` 402.4 ps latest and 370.3 ps earliest at 5 fF, against the block's 422.3 ps
and 351.9 ps.

``make check-models-selftest`` plants three faults in copies of the SS model and sees each fail::

    no_setup: exit 1
    MISS smp_data[0] setup fall: no arc in the model, the block gives -60.99 ps
    MISS smp_data[0] setup rise: no arc in the model, the block gives -67.00 ps
    short: exit 1
    MISS rpt_valid co_max fall: model 402.03 ps, block 409.90 ps, -7.87 ps looser than the block, beyond 1.0 ps
    MISS rpt_valid co_max rise: model 414.05 ps, block 422.31 ps, -8.26 ps looser than the block, beyond 1.0 ps
    cut: exit 1
    model compare: cannot run: line 7770: expected '}', found 'the end'
    Error: handoff_timing.tcl, 78 handoff: rpt_ready reaches u_cfar.rpt_data[47]$_DFFE_PP_/D, outside
    {u_cfar.rpt_valid*/D}, so its exception cannot be written from the port alone

Not checked
-----------

- The minimum pulse width arcs of the clocks are not compared.
- The models hold only the functional mode; the shift mode has no model.
- Only the layout tool read the models. Another timer may read the early arcs (those with an
  ``sdf_cond``) or the load axis differently.
- Both models rest on the one typical extraction, and the paths through the SRAM macros on their
  typical-only views, so their figures are estimates.
- The cause of the up to 1 ps of extra late clock-to-output delay on long output wires.
