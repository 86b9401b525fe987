ECO, histogram hold
===================

Release 1.1 adds the histogram hold (specification, section "Histogram hold") to the routed top
of release 1.0 as a functional ECO. The tiles and the base layout of the top stay as they are:
the ECO starts from ``build/romansh_eq/6_final.odb``, which ``make`` rebuilds unchanged from the
frozen scripts, and runs in ``build/romansh_eq_eco/`` (``eco/eco.mk``).

The patch
---------

``make eco-source`` applies the patches in ``eco/`` to a copy of the RTL, model and bench. The
copy's RTL was synthesized with the frozen top's script, and ``flow/scripts/eco_cones.py`` took
from it the fan-in cones of the changed data inputs that ``eco/eco.mk`` names (the read data of
``ID`` and ``CONTROL`` into ``u_cfg_port.read_hold[0]``, ``[1]`` and ``[3]``, and the four SRAM
enables) and of the new cells, which it finds by name::

    eco_cones: 10 changed endpoints, 205 cells in their cones, 2 new registers, 1 new clock gates

A structural comparison of the two syntheses was tried first and dropped: ABC maps the flat top
differently after the small change, and 1,349 of 5,083 endpoints came out with other gates. The
list of changed inputs therefore follows from the patch, and sign-off equivalence proves that
it is complete.

The patch stage (``flow/scripts/eco_function.tcl``) copies the cones into the database, with a
buffer between each frozen register or SRAM output and the copied logic (105 leaf buffers),
makes the two registers scan flops, clocks each from the tree net of its nearest register on the
same clock, and stitches it into the chain of its nearest flop. The new cells start at the mean
of the pins they connect and are legalized with every frozen cell locked (farthest 4.0 um from
its first place). The nets on new cells are then routed again, the rows filled and the result
extracted. The repair stage (``flow/scripts/eco_repair.tcl``) balances the scan chains, moves a
new register off the tree net of a tile gate's enable register, gives each new register's scan
input a buffer of its own, repairs setup and hold on the patch's own extraction with every
frozen cell and net untouchable, and routes what it changed.

Attempts
--------

Times are wall-clock on the shared machine. Rows ``eco_attempt_*`` in ``runs/runs.csv``.

1. to 4. Four runs of the patch stage stopped before routing, each within three minutes: a
   mismatched bracket, an unset variable, ``RSZ-3006`` (the resizer refuses to buffer a net
   ahead of a cell marked untouchable) and ``RSZ-3009`` (hold repair asked to buffer a frozen
   net that had gained loads). The last two set the rule that only nets driven by new cells are
   free and that the frozen cells loading them are kept from resizing by ``set_dont_use`` on
   flops and clock gates.
5. The first complete run, without leaf buffers and with repair on parasitics before routing,
   routed clean (340 nets routed again, 0 violations after the sixth pass, 69 minutes at 8
   threads) but read -244.9 ps at SS after extraction::

       routed: setup_slow_ps -244.9 tns_slow_ps -2214.5 hold_slow_ps 11.2 ... hold_fast_ps 5.1

   The copied cones are the raw synthesis, in weak LVT cells, and the repair before routing saw
   none of it (setup stayed at +6.1 ps), so the placement estimate of the new nets was far too
   light. The new loads also slowed frozen paths on the registers they tapped, by up to 62 ps
   (``u_precision_ctrl.interval[13]`` at -56.2 ps). A sign-off run limited to equivalence,
   structure, crossings, placement, macros, grid and routing passed on this database, which
   proved the copied logic and its placement before the next run. It counted 221 cells added,
   none moved, and 1,033 nets rerouted, about three for each net that the stage routed again.
6. Leaf buffers were added, the repair moved into a stage of its own on the routed extraction,
   and the patch stage routed 431 nets to 0 violations in 61 minutes at 8 threads::

       6_patch: wns_ps -405.2 tns_ps -2340.1 hold_ps -7.0 cells 20741 ... drc 0 changed_nets 431 new_cells 313

   The repair stage's first run stopped with ``EST-0104`` (inconsistent parasitics), because the
   chain balance edited nets after the estimate. Its second run (edits ahead of the estimate)
   repaired the copied logic from -257.6 ps to meet setup, but stopped at -41.9 ps on 13 frozen
   paths, all from ``compute_rst_n`` to the tile gates' enables. Moving the new register's
   clock off the enable registers' tree net, in the third run, left that figure unchanged.

The -41.9 ps is the patch stage's doing. The same path read +29.2 ps on the frozen top::

    frozen   compute_rst_n$_DFF_P_/QN  59.5   _13223_/Y (INVx8)  90.0   ... slack  +29.2
    patched  compute_rst_n$_DFF_P_/QN  57.7   _13223_/Y (INVx8) 152.7   ... slack  -41.9

``compute_rst_n`` drives its loads at x = 239 um over an 85 um net from x = 155 um. Its leaf
buffer stands beside the register, and because the net gained that pin the patch stage
destroyed its wires and the router laid it again, with a worse wire to the inverter's input.
Every frozen net that feeds the copied cones was routed again in the same way.

The third run of the repair stage (commit b3e8b54, 14 threads, 34 minutes, 48 nets routed
again, 0 violations after the sixth pass) is the layout of release 1.1::

    patched:  setup_slow_ps -257.6 ... hold_fast_ps -7.5
    repaired: setup_slow_ps -41.9 ... hold_fast_ps 5.1
    routed:   setup_slow_ps -137.3 tns_slow_ps -381.4 hold_slow_ps 9.7 ... hold_fast_ps 5.4
    6_repair: wns_ps -137.3 tns_ps -381.4 hold_ps 5.4 cells 20746 cell_area_um2 2980.2 ... drc 0

Repair met setup on the copied logic by its own estimate, but the routed extraction read the
read-data paths into ``u_cfg_port.read_hold`` 95 to 140 ps slower than that estimate
(``read_hold[1]`` -137.3 ps, ``read_hold[3]`` -89.6 ps, ``read_hold[0]`` -43.8 ps). These paths
start at ``u_histogram.op_ram`` and the SRAM outputs on the spine and end at the register port on
the west edge, and the repaired nets were timed on their placement estimate, which the extraction
of attempt 5 had already shown to be far too light for the copied cones. Hold met at both
corners (+9.7 ps at SS, +5.4 ps at FF) and the chains came out balanced.

Before and after
----------------

=====================================  ===============  ====================
Figure (flow's own timing)             Release 1.0 top  Release 1.1 (repair)
=====================================  ===============  ====================
Setup WNS at SS                        +6.1 ps          -137.3 ps
Setup TNS at SS                        0                -381.4 ps
Hold WNS at SS / FF                    +6.4 / +5.1 ps   +9.7 / +5.4 ps
Cells (taps and fill aside)            20,428           20,746
Cell area                              2,947.4 um2      2,980.2 um2
Routing violations                     0                0
=====================================  ===============  ====================

What is left
------------

Two faults of the ECO's method keep release 1.1 from setup closure, and both need the patch
stage to run again, which did not fit this session:

- Every frozen net that gains a leaf buffer is routed again whole. For ``compute_rst_n`` this
  took 71 ps off the tile gates' enable paths, which no repair of new cells can give back. The
  leaf buffer should tap the register's buffer tree at its nearest non-inverting buffer instead,
  so that a short local net gains the pin and the long frozen nets keep their wires.
- Repair of the copied logic on placement estimates falls short by up to 140 ps after routing.
  The copied cones need their repair on a routed extraction, with another route afterwards, or a
  timing-driven first placement of the cones near the register port.

Sign-off
--------

``make eco-gds`` wrote the final files and the GDS from the repair stage's database, and
``signoff run signoff/romansh_eq_eco.toml -j 10`` ran on them in the release build folder (not
on a clean clone; the 1.0 databases there matched the checkout's stamps)::

    SIGNOFF FAIL romansh_eq_eco (not signed off): 29 passed; failed: slack, electrical, record;
      not applicable: antenna, faults
    FAIL  slack   setup/func/SS: -0.13734 ns, u_histogram.op_ram[1]$_DFF_P_/QN to
                  u_cfg_port.read_hold[1]$_SDFF_PP0_/D; 10 of 6781 endpoints miss, by 0.3814 ns in all
    FAIL  electrical  slew/func/SS: 21 pins over; worst _15233_/A 0.4925 ns (at most 0.32)
    PASS  frozen  6 of 6 items passed (clock_tree: frozen.except allows 3 changes)
    PASS  equiv   6 of 6 items passed

The goals passed with 318 cells added, 0 moved, 0 removed, 0 resized and 1,130 nets rerouted.
Hold met at every corner, +4.3 ps at FF. The top's worst hold path of release 1.0, ``adc_valid``
to ``u_histogram.valid[0]``, read +3.6 ps at FF in the 1.0 sign-off and +4.3 ps in this one (in
the flow's own timing +11.2 ps before the ECO and +11.1 ps after it). The slew misses are on
frozen ``access_addr`` nets that the patch stage routed again to reach their leaf buffers.
Equivalence, structure, crossings, placement, grid, routing, LVS, DRC (170 of 850 windows), IR
drop (1.38%, an estimate), power (144.8 mW, an estimate), gate simulation, the bench, coverage
(lines 100%, branches 98.8%) and mutants (29 of 30, 17 of 20 in control) passed.

``make checks-eco`` on the same layout: reset-xcheck, tile-gate-release, check-targets (chains of
3,687 and 3,688 flops on ``clk``, the new registers in chains 2 and 5), gating share, SLVT share
(3.47%), scan shift and the power states passed. Idle power came to 5.6% and partial load to
76.6% of full load (77.5% with 2 mW for each SRAM, an estimate), the same as release 1.0. Flat
timing failed setup in func at SS by the same -137.3 ps on the same 10 endpoints and passed the
other five mode and corner pairs. ``make handoff-eco`` wrote release 1.1's views: the LEF equals
release 1.0's byte for byte, ``handoff-pins`` passed (north 97, south 338, west 101 pins) and
``handoff-liberty`` passed within 5 ps at SS and FF.

Stages
------

=================================  =======  =========================
Stage                              Threads  Minutes (attempt 6)
=================================  =======  =========================
patched sources, synthesis, cones  8        under 2
patch (copy, place, route, fill)   8        67
repair (third run)                 14       34
final files and GDS                8        under 2
sign-off                           10       18
=================================  =======  =========================
