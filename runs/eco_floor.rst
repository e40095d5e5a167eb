Release 1.1 ECO
===============

Release 1.1 adds the CFAR_FLOOR register and the floor compare of section "Detection" of the plan, made as
an ECO on the release 1.0 routed database (``make eco-floor``, ``flow/stage_eco_floor.tcl``). The frozen
sources stay as they are: ``make`` rebuilds the 1.0 database with the same synthesized netlist (md5
4bb3105a50a267661190a3f7c015bc24 before and after the ECO work) and the same final DEF. The figures below
come from ``make signoff`` at the release bars from a clean checkout of commit d2e5607 unless a line
says otherwise (run record "Sign-off from a clean checkout"). The ECO stage, its patches and scripts were
retired from the head in release 1.2, so the files named here are those of commit d2e5607, which
``make release RELEASE=1.1`` checks out and builds. The picture ``eco_cells.png`` beside this record was
drawn at that commit by ``make doc/eco_cells.png`` (``flow/eco_picture.py``).

The patch
---------

The logic that the ECO adds is one module, ``eco/floor_delta.sv``, whose ports are the 1.0 nets it reads and
the 1.0 flop pins it takes over. Synthesized alone with the 1.0 script and settings it has 320 cells:

========================================================  =====
kind                                                      cells
========================================================  =====
scan flops of CFAR_FLOOR (DFFHQNx1, made SDFHx1)             16
clock gate (ICGx4)                                            1
AND2 (the joins at the 64 ``slot_power`` bits and others)    66
AO32, OA22, OA332, AO331, MAJ and kin (the eight compares)  132
inverters                                                    32
decode, read leg and write error (AO21, NOR2, AO22 and kin)  73
========================================================  =====

The patched RTL synthesized as a whole has 53,087 cells against 1.0's 54,085, so its count says nothing
about the patch: the new paths moved synthesis's timing-driven choices in every unit.

The candidate terms of 1.0 have no nets of their own. At most one beam of each pair is a candidate, and
``slot_odd`` names it, so the floor of that beam joins the next states of ``slot_valid``, ``slot_odd`` and
``slot_power``. The read leg is ORed into the held read data, which 1.0 set to 0 at 0x007, and the write
error gains the term of a write to 0x007 while BUSY. Equivalence proves the result (below).

What the stage did
------------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - cells added by the edit, and by repair of the new paths
     - 320 and 3 (one slew buffer, two hold buffers)
   * - 1.0 cells removed, moved or resized
     - 0, 0, 0
   * - 1.0 flop pins taken over
     - 89 (write error, 16 held read data bits, 72 slot bits)
   * - 1.0 nets whose pins changed
     - 254, of them 92 lost a pin and were routed anew
   * - rewired nets whose M6 or M7 wiring changed
     - 96, and the trunk net ``clknet_leaf_26_clk_smp``
   * - unchanged nets whose M6 or M7 wiring changed
     - 0
   * - chain that grew
     - chain 11, 970 to 986 flops, the new flops ahead of ``u_beam[5].u_lane[7].u_lane.drain_i[15]``
   * - router violations
     - 0
   * - stage run time
     - 29 s (4 threads, 8 for detailed routing)

The register landed in the empty strip, the compares and joins between the CFAR's power memories and the
decode beside the register file (``eco_cells.png`` beside this record, red for the logic, yellow for the register).

Timing and clocks
-----------------

The ECO's own timing, on its extraction: the first route missed setup by 7.8 ps and hold by 0.8 ps (the
first new flop's scan input, fed straight from the flop ahead of it). Repair of the new cells and nets gave
+12.9 ps setup and +15.9 ps hold in the functional mode. The sign-off's figures, before (release 1.0) and
after (release 1.1):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - 1.0
     - 1.1
     - limit
   * - setup, func at SS
     - +79.7 ps
     - +25.8 ps
     - 0
   * - setup, shift at SS
     - +768.9 ps
     - +768.9 ps
     - 0
   * - hold, func at FF
     - +15.4 ps
     - +15.4 ps
     - 0
   * - hold, shift at FF
     - +10.6 ps
     - +10.8 ps
     - 0
   * - clk_smp skew (sign-off) and mean arrival at SS
     - 41.4 ps, 256.4 ps
     - 65.5 ps, 256.5 ps
     - 80 ps
   * - clk_smp port-register skew at SS, func
     - 16.1 ps
     - 15.7 ps
     - 50.1 ps
   * - own clock report at SS: skew, latest insertion
     - 47.9 ps, 306.6 ps
     - 74.7 ps, 333.5 ps
     - 80 ps, 350 ps
   * - static IR drop, VDD and VSS
     - 2.11%, 1.20%
     - 2.11%, 1.20%
     - 2.5%
   * - power on the workload
     - 82.4 mW
     - 82.4 mW
     - none

The new worst setup path runs from ``u_regs.access_addr[11]`` through 1.0's read multiplexer and the ECO's
join into ``u_regs.held_rdata[3]``. Its 1.0 part gained two long wires, since the join sits between the
multiplexer and the new register. The slot registers' joins add about 95 ps behind the 1.0 next states,
which had 118 ps. The new register's clock comes through a 108 um branch of ``clknet_leaf_26_clk_smp`` on
M6 and its own gate, so its flops are the latest sinks of clk_smp and set the wider skew. In shift mode they
are scan-port registers at 305.4 ps, 48.9 ps from the mean, against a limit of 500 ps.

The rules report on the ECO database (``make floor-rules-report``)::

    reserved_track_shapes 0
    trunk_length_off_M6_M7_um 0.000 (0 segments)
    missing_padding 0
    rules report: pass

The sign-off's frozen check (release run of the floor level)::

    PASS  frozen       12 of 12 items passed
    figures: cells_added 323, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 615


What failed on the way
----------------------

- The first synthesis of the ECO logic had loose budgets. It built ripple compares and a ten-gate decode,
  and the first route missed setup by 211 ps (``u_regs.access_addr[3]`` to ``u_regs.write_error``). Budgets
  of 300 to 400 ps for the compares and the decode, and 80 ps for the joins, gave 320 cells and +5 ps.
- Repair with only ``dont_touch`` on the 1.0 cells moved one 1.0 cell by one site while it made room. The 1.0
  cells are now locked through repair as well, and repair may not move cells.
- The router moves neighbouring wires to make way, and the frozen M6/M7 wiring of unchanged nets moved in
  five of six trials. With every changed net routed anew and free to use M6 and M7, two unchanged nets moved.
  Keeping the wires of the nets that only gained a pin and holding the new nets below M6: three. Holding all
  changed nets below M6: one. Holding, as well, every unchanged net without M6/M7 wiring below M6 and letting
  those with it give way last: one (a via of ``net5581`` moved by 0.24 um). Holding the changed nets below M5
  instead: nine. Holding below M6 only the new nets and the nets that lost a pin, with the nets that only
  gained a pin free and the unchanged nets held as before: none, and this is the stage as it stands.
- The sign-off refused an except list of all 253 rewired nets: 157 names matched no change. The list now
  holds the 96 rewired nets whose M6/M7 wiring changed, written by ``make eco-except``, and ``make signoff``
  checks it against the run.
- Proved in one step against the patched RTL, the ECO netlist left the equivalence checker without an answer after 800 s,
  with either synthesis's stages as hints. Two proofs pass: the patched synthesis against the patched RTL
  (15 s) and the ECO netlist against that synthesis, register by register (4 s).
- The sign-off's bench takes at most twelve runs, and 1.0 uses all twelve. The floor runs are appended to six
  of them (``+test=`` takes a list).
- Seeding the register file's joins at their flops, to shorten the read data's path, moved ten unchanged
  nets on M6/M7 and took setup to +1.1 ps in the flow's timing; it was taken back.

Not checked
-----------

- No chip-level timing was run with the 1.1 models; ``make floor-check-models`` holds them to the ECO
  database only.
- The bench has a candidate at exactly the floor only at beams 1, 3 and 7 (crowded and plateau), so a > fault
  in another beam's comparator of a netlist would pass the bench. The two equivalence proofs cover the
  ECO netlist's comparators.
- The own clock report's skew (74.7 ps) and insertion (333.5 ps) stand 5.3 ps and 16.5 ps inside its limits.
- The patched bench's list of tests compiles into one long process. The sign-off's bench check on the floor
  level ended 3,844 s into the run (1.0, in the same run: 542 s), most of it in the compiler.
