Sign-off of the routed block
============================

The whole sign-off run (``signoff run signoff/danube_acq.toml -j 8``) on the third route took 33 min
40 s. It gave 26 passes and three failures:

::

    FAIL  crossings    5 of 6 items passed
          fail other/rst_smp_n: rst_reg_n: matches no crossing that an earlier entry has not taken
          note: mode shift only shifts scan chains, and was not searched
    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 4 pins over; worst rebuffer512/A 0.3208 ns (at most 0.32),
               rebuffer5632/A 0.3207 ns (at most 0.32)
    ERROR record       runs/signoff.csv has no row for danube_acq: run once with --record, and commit it
    SIGNOFF FAIL danube_acq (not signed off): 26 passed; failed: crossings, electrical, record

- crossings: the configuration's reset entry for the shift mode names crossings in a mode that the
  check does not search, so it matches nothing. In func both reset pins are taken by the synchroniser
  entry. The layout does not bear on it; the entry is to be changed in the configuration.
- electrical: the four pins hang on ``rebuffer511``, an INVx1 of scan_en's tree whose loads the
  global-route stage had raised to INVx8 for their own long nets. The sizing now runs from the tree's
  leaves up, and a cell that drives two or more cells of size 8 is raised as well (333 of the tree's
  1,058 cells); ``repair_design`` keeps 10% of the slew limit in hand. OpenROAD on the new DEF, with
  the same libraries and rules, reads 43 ps at the former worst pin, against 255 ps before.
- record: the run table of the sign-off is written by a run with ``--record``, which is left to the
  release run.

Figures of that run
-------------------

=====================================  ==================  ==========================
Figure                                 Sign-off, route 3   Target
=====================================  ==================  ==========================
setup slack, func SS                   +63.7 ps            0
hold slack, worst (shift FF)           +11.4 ps            0
clk_smp skew (sign-off)                43.9 ps             80 ps
clk_smp mean latency, SS               255.9 ps            350 ps insertion
port registers from the mean           28.0 ps at most     50 ps
clock pin slew, TT                     41.3 ps             60 ps
static IR drop                         2.11%               2.5%
power, workload                        82.3 mW (58.4 in the memories)
router violations, DRC markers         0, 0                0
LVS, grid, routing, placement, drc     pass
cells placed (without taps and fill)   63,051
utilization (cells, taps, macros)      50.6%
=====================================  ==================  ==========================

The project's own reports on the same DEF: rules report 0 shapes on reserved tracks, 0 um of trunk
wire off M6/M7 and 0 cells without padding; clk_smp skew 52.3 ps and insertion 213.0 ps at SS.
Paths that touch the memories are estimates, since their Liberty views are typical only.

Fourth route
------------

Besides the sizing above, the repair on extracted wires now reads the extraction back as SPEF. The
layout tool's extraction reaches the timer only that way, so the repair of the third route had timed
without wires: its hold buffers were placed for a pessimistic hold and setup was not looked at (the
reports, which read the extraction, were right). On the fourth route the flow reads setup +67.0 ps,
hold +16.2 ps (func) and +11.3 ps (shift), with 1,258 hold buffers from that repair, no router
violation and the rules report clean.

Its whole sign-off run (40 min 6 s, with other jobs on the machine) passed 28 checks and failed only
``record``, since the configuration's run table has no row yet:

::

    PASS  electrical   13 of 13 items passed
    PASS  crossings    5 of 5 items passed   (the configuration's shift-mode entry was changed meanwhile)
    figures: setup_slack_ns=0.079749 hold_slack_ns=0.010551 power_mw=82.431
    SIGNOFF FAIL danube_acq (not signed off): 28 passed; failed: record

=====================================  ==================  ==================
Figure                                 Sign-off, route 3   Sign-off, route 4
=====================================  ==================  ==================
setup slack, func SS                   +63.7 ps            +79.7 ps
hold slack, worst                      +11.4 ps            +10.6 ps (shift FF)
hold slack, func FF                    +12.3 ps            +15.4 ps
clk_smp skew (sign-off)                43.9 ps             41.4 ps
clk_smp mean latency, SS               255.9 ps            256.4 ps
port registers from the mean           28.0 ps             24.4 ps
clock pin slew, TT                     41.3 ps             41.2 ps
static IR drop                         2.11%               2.11%
power, workload                        82.3 mW             82.4 mW
DRC markers, router violations         0, 0                0, 0
cells placed (without taps and fill)   63,051              64,290
utilization                            50.6%               51.0%
=====================================  ==================  ==================

A run with ``--record`` on the same layout (``-j 8``) then wrote ``runs/signoff.csv`` with these
figures. The sign-off from a clean checkout, which repeats them exactly, is recorded in "Sign-off from a
clean checkout".
