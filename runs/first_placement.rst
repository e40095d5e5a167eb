First placement
===============

The flow through global placement on the complete RTL (``make place``): floorplan from the
netlist at 48%, macros and pins by the data flow, taps, the power grid with the reserved M7 tracks,
scan flops in place of every flop, timing-driven global placement with the padding rule and the beam
stripes, scan stitching by location, then repair of slew and load, detailed placement and timing in
both modes with ideal clocks at SS with 5% OCV and 30 ps of setup uncertainty.

Setup before repair
-------------------

The first run stopped after the repair of slew and load. It missed the -50 ps target:

::

    setup_wns_ps -96.9    setup_tns_ps -4571.1    77 failing ends, 72 of them u_power.write_data[*]
    u_power.update_slot[3] -> entry_power[update_slot] (16 to 1, 128 bits) -> + memory data
        -> saturate -> u_power.write_data[62]/D    arrival 1038.2 ps, required 941.3 ps

The select lines of the 16-entry buffer fan out to 2,048 multiplexer inputs and cross the power
channel on a buffered wire of 170 ps, ahead of the add and the saturation. The other misses were
small: ``u_cfar.noise_total[21]`` -9.6 ps, a lane accumulator -4.1 ps, ``u_dft2.odd_product`` -2.2 ps.

We added setup repair (sizing and threshold swaps) after the repair of slew and load, and asked for
the select to move one stage earlier in the power unit's RTL, so that the update stage holds only the
add and the saturation. With repair the same flow gave -6.1 ps.

Outline
-------

The taps were first estimated at one every tap distance in each row, 197 um2, where the flow placed
4,203 taps of 123 um2, so the floorplan came out at 47.75% against 48%. The estimate now counts a tap
every two distances (the rows alternate) and two row ends; the floorplan reports the taps it placed,
and the check reads 48.00%.

Result
------

=====================  ========  ==========  ===========  =========  ==========
Figure                 No setup  Setup       Taps         RTL        Repair on
                       repair    repair      counted      update     legal
=====================  ========  ==========  ===========  =========  ==========
func setup WNS (ps)    -96.9     -6.1        -32.3        -68.9      +20.5
func setup TNS (ps)    -4,571.1  -6.1        -160.7       -4,926.7   0
func hold worst (ps)   -2.9      -5.6        -3.5         -4.7       -4.7
shift setup            met       met         met          met        met
utilization            47.75%    47.75%      48.00%       48.05%     48.05%
netlist cells          57,119    unrecorded  57,009       57,703     57,703
=====================  ========  ==========  ===========  =========  ==========

The third column is on the netlist of 57,009 cells: 60,143 placed cells, 4,190 taps and ten
macros on a die of 231.744 by 155.790 um, 16,834 um2 of cells and macros in all. SLVT cells are 7.4%.
The remaining misses are in the power unit's magnitude (``u_power.absolute_i[3][9]`` to
``u_power.third[3][13]``, -32.3 ps) and on the drain from ``u_beam[3]`` to the magnitude registers
(-27.0 ps). Hold is not repaired before the clock tree.

The next run, on RTL updated meanwhile (56,938 cells, the same 17,529 flops), met setup with
+14.1 ps in func on a die of 231.552 by 155.790 um at 48.01%, with 60,037 placed cells; the worst
ends were again the magnitude's ``u_power.third`` registers. The spread of about 45 ps between
neighbouring runs is the margin that the power unit's paths still need.

RTL updated again (57,703 cells, 17,725 flops) brought the power unit's update path back: one
repair reached +16.9 ps, but legalizing its buffers and resized cells (one moved 96.9 um) left

::

    setup_wns_ps -68.9    setup_tns_ps -4926.7
    u_power.update_slot[2] -> u_power.write_data[90]

Setup is now repaired a second time on the legal placement, followed by an incremental legalization
that moved nothing: +20.5 ps, TNS 0, on a die of 232.512 by 156.330 um at 48.05% with 61,130 placed
cells. The RTL change asked for above is still open, and it is the path that decides this margin.

Other checks of these runs:

- Trial global route on M2 to M7: no overflow in any of three runs (14.3%, 14.0% and 14.6% of the
  tracks used, M7 at most 9.9%; 642, 632 and 658 mm of wire).
- Constraints: no gaps in either mode (unconstrained ends, ports without delay, unclocked registers).
- Padding: all 37,329 cells of the padded masters have at least one free site on each side.
- Scan: 17 clk_smp chains of 1,023 or 1,024 flops (1,034 or 1,035 with 17,725 flops) and one clk_reg
  chain of 131, none ending on a synchroniser's first stage; scan_en got a buffer tree.
- Log check: ``make check-flow-selftest`` adds an exception that names no register to the functional
  constraints, runs the floorplan stage on them and sees the log check fail on it.
- Floorplan check (``make check-floorplan``): passes; ``make check-floorplan-selftest`` turns one
  fold macro to R0 and sees the check fail with "orientation N puts its pins to the west, not the east".
- Early sign-off on the placed DEF (57,009-cell netlist): lock, taps, exceptions and constrained
  pass; sdc fails because the scan ports in func, and every port in shift, have delays that no port
  limit covers. On the next placement, a scratch configuration that adds those limits (scan ports
  in func at 0.42 ns in and 0.5 ns out, every port in shift likewise) passed all five early checks;
  the limits are to be added to the sign-off configuration.

Power grid
----------

While the flow was brought up, before the RTL was complete, the grid generator placed no M7 straps
on the free tracks: it moved straps off the tracks to clear the reserved-track blockages, and dropped
a strap whose end stood beside its neighbour's side (M7's end-of-line keep-out reaches 0.03225 um
sideways, past the 0.032 um space). The M7 straps now run the die's full height and the blockages
go in after the grid; the check confirms every M7 supply wire is 0.032 um wide on a free track.
