Lane count
==========

The plan sets LANES after the first synthesis to land nearest 50,000 placed cells. At LANES = 12 the
first synthesis gave 57,119 cells and the placement 61,130 cells with taps (``runs/first_synthesis.rst``).
A lane costs about 276 cells, so we took LANES = 10 and ran synthesis and placement again (``make place``,
4 threads, about 80 s).

=================  ===========  ===========
figure             LANES = 12   LANES = 10
=================  ===========  ===========
synthesis cells    57,703       54,085
flops              17,725       16,607
placed, all       61,130       61,033
chains (clk_smp)   17 x 1,035   17 x 970
die (um)           232.5 x      227.1 x
                   156.3        152.8
worst setup (ps)   +20.5        +22.5
=================  ===========  ===========

The LANES = 12 column is the last placement before the change (``placement_second_repair`` in
``runs.csv``). Placed counts include taps (3,870 at LANES = 10) and the ten macros. The array is still the largest unit
(21,960 cells, 7,496 flops), then the power unit (8,396 cells) and the CFAR (9,496). Placed cells stay
14% above the plan's 50,000 because every flop is a scan flop with an inverted output, which adds
about 12,400 inverters. We keep LANES = 10: it is the smallest the specification allows, and its cycle
budget still leaves about 970 cycles a group.

SCAN_CHAINS stays 18: ceil(16,476 / 1,000) = 17 chains on clk_smp and one on clk_reg.
Hold is not repaired before the clock tree (worst -2.9 ps at the slow corner with ideal clocks).
