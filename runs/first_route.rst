First route
===========

``make route`` takes the tree's database through global routing on M2 to M7 with repair, detailed
routing, a second repair on extracted wires, fill and the final database, DEF and netlist; ``make gds``
merges the cells' layouts into ``build/flow/final.gds`` and ``make picture`` draws ``doc/layout.png``.
The clock trunks (190 nets, from each root through the level above the leaf buffers, behind the clock
gates too) are held to M6 and M7, and the reserved M7 tracks are blocked in the database.

Global route
------------

The global route was judged before any detailed routing. Its first routes overflowed on 4,930 gcell
edges, and the extra rounds cleared them but for three edges over the capacity after the 0.25
adjustment, each with free tracks left (0.2% of the die above 100%, at the fold channel's west edge,
x = 22 um). Setup on the routed estimate was +38.0 ps and hold +15.0 ps, so detailed routing went on.

Detailed routing and fill
-------------------------

Detailed routing took 11 s on 8 threads and ended with no violation (4,691 in its first pass). The
first stage stopped at fill:

::

    [ERROR DPL-0050] No fillers found for LVTN.

The fillers are now given for every threshold (``FILLER_ASAP7_75t_*`` and ``FILLERxp5_ASAP7_75t_*``),
which keeps each implant whole; decap cells are left out, since after routing they can break spacing
to the wires.

Sign-off on the first route
---------------------------

``signoff run ... --only slack,electrical,clocks,placement,routing`` on the first routed DEF:

::

    PASS  placement    4 of 4 items passed
    FAIL  electrical   10 of 13 items passed
          fail slew/func/SS: 9 pins over; worst rebuffer3440/A 0.4046 ns (at most 0.32),
               u_power.g_entry[10].power[110]$_SDFF_PP0_/SE 0.4044 ns (at most 0.32)
          fail port_buffers: 21 ports meet logic with no buffer or pad between: reg_req, reg_wdata[0] ...
    PASS  slack        36 of 36 items passed
    figures: setup_slack_ns=0.055691 hold_slack_ns=0.006089

The clocks check did not run: its folder was removed while the run was still going, and it stopped
on a missing file. That is a fault of this run, not of the design.

- The slew misses are on scan_en's tree. Its case analysis makes the repairs after placement leave
  the net alone; ``repair_design`` now builds it at global route and again on extracted wires.
- Synthesis put no buffer at the ports, and the placed netlist already drove the register port's
  pin registers straight from the pins. The tree stage now puts a buffer on every port that switches
  (98 inputs, 116 outputs) before the tree and sets them dont_touch, so that repairs keep them.
- Hold after extraction was 4.5 ps in the flow and 6.1 ps at sign-off (FF), against 15 ps at global
  route, at the register port's inputs. Setup and hold are now repaired once more on extracted wires,
  and the cells that move are legalized and routed incrementally.

Sign-off on the second route
----------------------------

::

    PASS  placement  routing (0 violations, 0 opens, 0 shorts, nothing above M7)
    PASS  slack      setup +38.5 ps (func SS), hold +9.4 ps (shift FF)
    PASS  clocks     skew 41.3 ps, port registers within 16 ps of the mean (limit 50 ps), clock slew 41.3 ps (TT)
    FAIL  electrical slew/func/SS: 9 pins over; worst rebuffer3440/A 0.3824 ns (at most 0.32)

The nine pins are behind ``rebuffer3439``, an INVx1 of scan_en's tree from placement that drives
107 um of wire to seven SE pins and the next inverter. The nets behind the port's first buffer are
constant under case analysis too, and the repairs leave them as they are. The global-route stage now
walks scan_en's tree and gives every buffer or inverter whose net spans over 30 um, or drives over 16
pins, the size 8 of its kind (319 cells).

At the same time the flow's scripts were brought back to OpenROAD's commands. The layout tool's own
options (the tree's skew bound and slew aim, repair of the case-analysis nets) come from the tools'
make include, and the per-net layer rule for the trunk nets is a hook in ``tools/``:
``set_routing_layers -clock`` alone binds only the clock nets that reach no register, and left five
trunk nets that drive registers beside clock gates with 158 um off M6 and M7 in a trial. The second
repair is ``repair_design`` and ``repair_timing`` on extracted wires, then incremental global routing,
legalization and detailed routing. On the third route that repair still timed without wires, since
the extraction was not read back; the fourth route reads it back as SPEF (see the sign-off record).

Result
------

===============================  ===========  ============  ===========
Figure                           First route  Second route  Third route
===============================  ===========  ============  ===========
func setup WNS, flow (ps)        +48.7        +34.6         +56.3
func hold worst, flow (ps)       +4.5         +16.2         +13.1
shift hold worst, flow (ps)      +4.5         +12.4         +11.6
setup at sign-off, SS (ps)       +55.7        +38.5         full run
hold at sign-off, worst (ps)     +6.1         +9.4          full run
global route overflow (tracks)   3            1             1
router violations                0            0             0
trunk wire off M6/M7 (um)        0            0             0
shapes on reserved M7 tracks     0            0             0
cells (with taps and macros)     66,714       68,105        66,931
cell and macro area (um2)        16,705       16,809        16,748
utilization                      50%          51%           51%
===============================  ===========  ============  ===========

Overflow counts tracks over the capacity after the 0.25 adjustment, each edge with free tracks left.
The flow's figures are on its own extraction with the slow and fast corners loaded together.
Everything that rests on the memories' timing is an estimate, since their Liberty views are typical
only and carry the 10% derate.
