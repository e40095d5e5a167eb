Worst paths
===========

The sign-off gives the block's slacks but names only each check's worst endpoint. This record shows
what bounds the margins: the worst path of each group on the final database, timed with the sign-off's
own extraction and effective constraints. ``make worst-paths`` runs the layout tool's timer on the
routed database with the ``parasitics/CORNER.spef`` and ``timing/MODE/CORNER/effective.sdc`` of a whole
sign-off run (``flow/report_paths.tcl``), in three sessions: setup in func at SS, hold in func and in
shift at FF. The figures below come from the sign-off's timing of commit 97cc36e's database
(``signoff run --only corners,parasitics,slack``), whose own reports (``setup.rpt``, ``hold.rpt``) give the
same worst paths. ``make signoff`` of release 1.0 (commit 09c20be, run record "Sign-off from a clean
checkout") wrote the same reports from its whole run, equal line for line in every group.

The timer reads the worst setup path 1.3 ps worse than the sign-off (+78.4 against +79.7 ps, the same
path): the clock port's edge reads about 1 ps slower, and the difference adds up along the path. Every
hold slack equals the sign-off's to 0.1 ps. The output groups include the 30 ps setup uncertainty, and
read about 32 ps below the sign-off's ``output_setup`` item for the same port.

Setup, func at SS
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 9 33 38

   * - group
     - slack (ps)
     - worst path
     - what bounds it, and what we would try next
   * - array, register to register
     - +78.4
     - ``u_beam[2].window[1][40]`` to ``u_beam[2].u_lane[6].u_lane.accumulator_i[15]``
     - Cell delay: clock to QN of the x1 scan flop (115 ps), the add, subtract or hold select (AO332, 78 ps),
       then 16 full adders of the lane's ripple-carry accumulator (30 to 45 ps each, about 610 ps). The
       capture flop is clocked 37 ps before the launch flop, of which 29 ps return as reconvergence
       pessimism. Next: SLVT on the carry chain, an x2 launch flop, then a carry-select upper half.
   * - into the fold memories
     - +246.5
     - ``u_fold.write_valid`` to ``u_fold.u_fold_ram0.u_ram/addr_in[1]``
     - Cell delay of the address select (AND4, NOR2, AO332, 81 to 119 ps each) and one hold buffer, then the
       memory's 50 ps setup from its typical-only view.
   * - out of the fold memories
     - +189.7
     - ``u_fold.u_fold_ram4.u_ram/rd_out[25]`` to ``u_fold.write_data[31]``
     - The memory's clock to output (240 ps, typical view with a 10% derate), then the read-add-write sum
       of the fold (AO332, AO221, a full adder, XNOR).
   * - into the power memories
     - +469.2
     - ``u_power.write_data[108]`` to ``u_power.u_power_ram0.u_ram/wd_in[108]``
     - Hold buffers (seven in line) that meet the fast corner's 50 ps memory hold; no setup pressure.
   * - out of the power memories
     - +219.2
     - ``u_power.u_power_ram1.u_ram/rd_out[68]`` to ``u_power.write_data[74]``
     - Clock to output (240 ps), then the noncoherent add of eight complex gates and a full adder.
   * - from ``smp_*``
     - +332.4
     - ``smp_data[16]`` to ``u_input.sample_data[16]``
     - The 420 ps input budget, then input buffer and hold buffers only.
   * - from ``rpt_ready``
     - +134.1
     - ``rpt_ready`` to ``u_cfar.rpt_data[47]``
     - The 500 ps input budget, then the report register's next-value select (a buffer and two AO21).
       Next: a stronger buffer on the ``rpt_ready`` net.
   * - to ``rpt_*``
     - +243.4
     - ``u_cfar.rpt_data[23]`` to ``rpt_data[23]``
     - The 500 ps output budget; register, inverter and output buffer.
   * - from ``reg_*``, to ``reg_*``
     - +4,135.3, +4,186.1
     - ``reg_addr[11]`` to ``u_regport.pin_addr[11]``; ``u_regport.reg_rdata[6]`` to ``reg_rdata[6]``
     - The 3.6 ns budgets of the 8 ns clk_reg; direct register to pin.
   * - from the resets
     - +582.8
     - ``rst_smp_n`` to ``u_rst_smp.stage1``
     - The 1,000 ps bound of the constraints on the reset input, not a clock period.
   * - to ``scan_out*``
     - +156.5
     - ``u_cfar.total_line[28][3]`` to ``scan_out[16]``
     - The functional mode's 500 ps output budget on the scan outputs, which the chip holds static there;
       the chain's last flop drives the pin through buffers across the block.

Hold, at FF
-----------

The shift mode's hold slacks equal the functional mode's in every group but the resets, since only the
functional constraints put a hold exception on the reset synchronizers' first stage.

.. list-table::
   :header-rows: 1
   :widths: 20 9 33 38

   * - group
     - slack (ps)
     - worst path
     - what bounds it, and what we would try next
   * - from the resets (shift)
     - +10.6
     - ``rst_smp_n`` to ``u_rst_smp.stage1``
     - Clock skew against the port budget. The input's earliest arrival counts from the port registers'
       reference clock pin (155.5 ps), while the synchronizer is clocked at 181.7 ps; input buffer and two
       hold buffers give 52.7 ps. Next: a third hold buffer, or the synchronizer on an earlier leaf.
   * - from ``reg_*`` (func and shift)
     - +15.4
     - ``reg_wdata[14]`` to ``u_regport.pin_wdata[14]``
     - The same budget on clk_reg: reference 62.3 ps, capture 71.5 ps, 32.5 ps of buffers.
   * - array, register to register
     - +15.8
     - ``u_beam[6].window[1][70]`` to ``u_beam[6].window[1][11]`` (scan input)
     - Neighbouring flops in one chain: clock to output of 32 ps against 27 ps of skew less the
       reconvergence pessimism.
   * - from ``smp_*``
     - +17.3
     - ``smp_data[25]`` to ``u_input.sample_data[25]``
     - Port-register skew, as for the resets (reference 155.5 ps, capture 179.7 ps).
   * - into the fold and power memories
     - +22.4, +22.4
     - ``u_fold.write_data[27]`` to ``u_fold.u_fold_ram7.u_ram/wd_in[27]``; ``u_power.ram_address[0][5]``
       to ``u_power.u_power_ram0.u_ram/addr_in[5]``
     - The memories' 50 ps hold from their typical-only views, met by hold buffers.
   * - from ``rpt_ready``, to ``rpt_*``
     - +26.8, +31.5
     - ``rpt_ready`` to ``u_cfar.rpt_data[52]``; ``u_cfar.rpt_data[60]`` to ``rpt_data[60]``
     - Port-register skew against the budgets.
   * - to ``reg_*``, to ``scan_out*``
     - +51.4, +58.9
     - ``u_regport.reg_rdata[2]`` to ``reg_rdata[2]``; ``u_beam[0].u_lane[0].u_lane.drain_q[6]`` to
       ``scan_out[4]``
     - Register to pin with the output's zero hold budget.
   * - out of the memories
     - +197.6, +167.1
     - ``u_fold.u_fold_ram3.u_ram/rd_out[41]``; ``u_power.u_power_ram0.u_ram/rd_out[38]``
     - The memories' clock to output (about 196 ps at FF), far above any hold need.

Excerpts
--------

Worst setup path, func at SS (``timing/func/SS/setup.rpt`` of the sign-off, middle of the carry chain
left out)::

    Startpoint: u_beam[2].window[1][40]$_DFF_P_
    Endpoint: u_beam[2].u_lane[6].u_lane.accumulator_i[15]$_DFF_P_
        0.2739 ^ u_beam[2].window[1][40]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        0.3891 ^ u_beam[2].window[1][40]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        0.4914 v u_beam[2]._4498_/Y (AO332x1_ASAP7_75t_R)
        0.5339 ^ u_beam[2]._4500_/CON (FAx1_ASAP7_75t_L)
        ...
        1.1209 ^ u_beam[2]._4551_/SN (FAx1_ASAP7_75t_SL)
        1.1210   data arrival time
        1.2382 ^ u_beam[2].u_lane[6].u_lane.accumulator_i[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       -0.0300    clock uncertainty
        0.0287    clock reconvergence pessimism
       -0.0362    library setup time
        0.0797   slack (MET)

Worst hold path, shift at FF (``timing/shift/FF/hold.rpt``)::

    Startpoint: rst_smp_n (input port clocked by clk_smp)
    Endpoint: u_rst_smp.stage1$_DFF_P_
        0.1554 ^ u_beam[0].u_lane[1].u_lane.drain_i[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        0.1554 v input external delay
        0.2082 v u_rst_smp.stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
        0.1817 ^ u_rst_smp.stage1$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        0.0080    clock uncertainty
        0.0080    library hold time
        0.0106   slack (MET)

Worst hold path, func at FF (``timing/func/FF/hold.rpt``)::

    Startpoint: reg_wdata[14] (input port clocked by clk_reg)
    Endpoint: u_regport.pin_wdata[14]$_DFF_P_
        0.0154   slack (MET)

Only setup at SS and hold at FF were grouped here. The typical corner's slacks lie between them in the
sign-off's report.
