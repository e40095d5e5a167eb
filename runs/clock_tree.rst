Clock tree
==========

``make cts`` builds both trees on the placed database, hangs the ten memories' clock pins on the
clk_smp tree, reads the constraints again with propagated clocks and repairs setup at SS and hold at SS
and FF, then hold once more in a session of the shift mode. The figures below are late arrivals at
SS with the 5% derates, on estimated wires with M5's resistance for clock nets.

First tree
----------

The first run used LVT buffers, ``-max_skew 40`` and the stock clustering. The tree builder reported
a balanced tree within its limit, but the registers were far apart:

::

    [INFO CTS-0901]  Latency 358.1 - 520.7 ps, skew 162.6 ps, largest slew at a register 295.7 ps
    [WARNING CTS-0928] By the timer the registers of clk_smp lie 223.7 ps apart
    [INFO RSZ-0032] Inserted 9323 hold buffers.

SLVT buffers, stronger clock gates, smaller clusters, ``-no_timing``, ``repair_clock_tree`` and copied
clock gates each left 130 to 165 ps. Grouping the registers by the clock gate above them showed the
spread inside each beam tile (``u_beam[4]`` from 314 to 427 ps), and the leaf buffers of those tiles
stood in a column at x = 63.6 um, just west of the array, up to 100 um from their registers:

::

    clknet_leaf_24_u_beam_0___0938_ 39.0 um fanout 24 driver 63.6 9.9 sinks 101.9 9.1
    leaf nets 959 far 280

The eight beam stripes are regions of type INCLUSIVE, and these admit only their own group's cells,
so every buffer that the tree or the repair adds was pushed out of the array.

Fix
---

The regions and groups are removed at the start of the stage; global placement has already put each
tile in its stripe, and legalization keeps the cells where they stand. With the regions gone the
same settings gave a tree of 263 to 290 ps with 28 ps of skew.

The memories' clock pins first went onto the nearest leaf net. Three fold macros on one leaf net
(25 fF each) pulled its registers to 431 ps. Each memory now gets a BUFx12f of its own beside its pin,
fed by the input net of a leaf buffer within 40 um whose output arrives closest to the registers' mean.

Result
------

==============================  ==========  =====================
Figure                          First tree  Regions removed, own
                                            memory buffers
==============================  ==========  =====================
clk_smp register latency (ps)   358 - 521   294 - 330
memory clock pins (ps)          201 - 601   303 - 327
largest clock slew (ps)         296         60
hold buffers (func and shift)   9,323+      4,193 + 67
func setup WNS (ps)             +14.0       +27.8
func hold worst (ps)            +13.2       +13.0
shift hold worst (ps)           not run     +15.0
==============================  ==========  =====================

clk_reg has its own tree of 6 leaf buffers near the north pins, 112 to 114 ps by the builder.
The tree's clock gates arrive about 147 ps ahead of their registers, so ``report_clock_skew`` lists
180 to 190 ps of setup skew from a register to a clock gate's enable; that is the gate's own level
and not register skew. Most hold buffers go on scan links (QN to SI), which the functional timing
also checks.
