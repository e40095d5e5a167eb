Release 1.3 power
=================

Power by unit and kind
----------------------

``checks/power_table.py`` sums the sign-off's ``power/instances.tsv`` of a run by unit (the first component
of the instance name; the clock tree's buffers, the memories' clock buffers, the cells without a unit prefix
and the fill and tap cells in rows of their own) and by kind, reading every line, and holds the sums to the
same run's ``report.json``. Macro is a cell named by ``--macro-mw``: its Liberty power plus the IR figure
per macro of ``signoff/danube_acq.limits.toml`` [power] (8 x 2.5 + 2 x 5 = 30 mW, which the tsv does not
carry: 52.314 mW in the tsv against 82.314 mW ``power_mw``). Clock is the cells whose output drives a clock
net, the integrated clock gates and the tree's buffers ``clkbuf_*`` and ``clkload*``: 636 instances in 1.2,
the same set that a trace of the clock nets from ``clk_smp`` and ``clk_reg`` in the routed netlist gives.
Sequential is flip-flops and latches, and combinational the rest. Every kind, the internal, switching and
leakage parts, the total, the register count and the placed-cell count come out as the sign-off's own
figures to 0.0001 mW and to the cell (tolerance 0.01 mW). Below is the release 1.2 release run at commit
4ce448e (``/var/cache/danube_rel12/signoff/danube_acq``), from ``make power-table
SIGNOFF_RUN=/var/cache/danube_rel12/signoff/danube_acq POWER_LABEL=1.2``, an excerpt of its
``power_table.txt``; cells count every instance, the macros in their unit. The memories take 70.9% of the
total (58.349 mW, of which 30 mW the IR figures and 26.885 mW their internal power, nearly all at the clock
pin); the next largest are ``u_beam``'s registers (8.051 mW) and the clock tree's buffers (4.147 mW).

::

    unit                              cells     clock sequential combinational     macro     total  share
    -----------------------------------------------------------------------------------------------------
    u_input                            2017         -      0.593         0.285         -     0.878   1.1%
    u_fold                             2010     0.011      0.540         0.619    42.714    43.884  53.3%
    u_dft                              6999     0.011      2.968         1.714         -     4.694   5.7%
    u_seq                               728         -      0.173         0.056         -     0.229   0.3%
    u_beam                            21861     0.027      8.051         2.481         -    10.559  12.8%
    u_power                            7913     0.014      0.253         0.064    15.634    15.966  19.4%
    u_cfar                             9045     0.003      0.288         0.024         -     0.315   0.4%
    u_regs                              500     0.007      0.155             -         -     0.162   0.2%
    u_regport                           129         -      0.020             -         -     0.020   0.0%
    u_rst_smp                             2         -      0.003             -         -     0.003   0.0%
    u_rst_reg                             2         -      0.000             -         -     0.000   0.0%
    clock tree buffers                  570     4.147          -             -         -     4.147   5.0%
    memory clock buffers                 10     0.200          -             -         -     0.200   0.2%
    no unit: repair, hold, port       10319         -          -         1.257         -     1.257   1.5%
    fill and tap cells               512283         -          -         0.000         -     0.000   0.0%
    -----------------------------------------------------------------------------------------------------
    total                            574388     4.420     13.044         6.501    58.349    82.314 100.0%
    sign-off (report.json)                      4.420     13.044         6.501    58.349    82.314

    figure                              this script     sign-off  difference  verdict
    ---------------------------------------------------------------------------------
    clock_power_mw                           4.4195       4.4195     +0.0000  ok
    sequential_power_mw                     13.0444      13.0444     +0.0000  ok
    combinational_power_mw                   6.5009       6.5009     +0.0000  ok
    macro_power_mw                          58.3488      58.3488     +0.0000  ok  (Liberty 28.3488 + IR 30.0000 for 10 macros)
    power_mw (grand total)                  82.3137      82.3137     +0.0000  ok
    registers (sequential cells)              16623        16623          +0  ok
    placed_cells (no fill, tap, macro)        62095        62095          +0  ok

    power_table: pass
