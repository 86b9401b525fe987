Top, third route
================

The top was taken again from synthesis to GDS on the tile of run B (record "Tile hold budgets"),
with the RTL, flow and constraints of commit 5505284, at 8 threads up to the tree and 10 threads
from global routing on. It answers the four classes that the sign-off of record "Top, second
route" left open.

Changes
-------

- Tile gate enables. The sign-off path ran from ``u_map_compose.map_valid``, clocked at 696 ps,
  across the die to gates clocked at 221 ps, and missed by 120.9 ps. Each gate now registers
  the enable a cycle ahead in a flop beside it and ORs in the compute reset (specification,
  section "Clocking"). Synthesis keeps the twelve flops apart. The bench, the four-state reset
  simulation and the tile gate release check pass on the new RTL, and the release check now
  also compares every gate's enable with the planned expression in every cycle (0 of 5,904 gate
  cycles differ; leaving ``adc_valid`` out makes 120 differ).
- Clock distribution (specification, section "Clock distribution"). A trunk of 74 ``BUFx12``
  from the pin to 32 taps, the tile gates on the taps, registers behind pads, 24 copies of
  gated groups' gates by tap, and a balance of every group to the tiles' registers after the
  tree, after global routing and on the ECO's extraction. The tree stage's count of 103 trunk
  buffers below also takes in the 29 register pads of one buffer each.
- Electrical repair with a margin of 15% after the tree and 25% in the ECO.
- M5 straps under the north tiles stop 0.81 um short of the tiles, past the top rail of the
  channel's top row.

Placement and clock tree
------------------------

Placement ended at -34.9 ps at SS with ideal clocks, with 15,788 cells. The tree stage read::

    clock trunk: 103 trunk buffers, 32 taps, 12 tile gates, 29 register pads of 1 buffers, 24 gate copies
    balance at slow: tiles' registers at 576.5 ps, register groups at 566.7 to 587.5 ps, top mean 567.9 ps
    balance at fast: tiles' registers at 350.0 ps, register groups at 340.0 to 356.5 ps, top mean 342.3 ps
    5_cts: wns_ps -27.1 tns_ps -204.4 hold_ps -1.2 cells 18721

Global route
------------

On global-route parasitics the balance did not hold. A scratch session on the tree stage's
database read the taps along the row channel 40 to 80 ps later than the others (the channel
carries most of the top's horizontal wiring), and the decision gates' copies in the north strip
about 90 ps earlier. The tile gates' clock pins spread from 379.7 to 456.1 ps at SS, with 26 to
45 ps of slew. The route stage therefore balances again on global-route parasitics, before
repair, delaying every group and every tile (ahead of its gate) to the latest of them::

    before balance at slow: register groups 363.2 to 666.0 ps, tiles' registers 587.9 to 664.4 ps
    before balance at fast: register groups 216.2 to 416.8 ps, tiles' registers 356.3 to 416.6 ps
    clock balance: 63 groups to 666.0 ps at SS, 229 buffers

The first attempt stopped with SIGFPE inside ``insert_buffer``, whose legalization needs the
detailed placer to have run in the session; the hook now runs ``detailed_placement`` first.
Global routing had no overflow. Setup read -240.7 ps and hold -76.2 ps before repair, and
-57.0 ps and -39.2 ps after it (second route: -197.0 ps and -93.5 ps).

Detailed route
--------------

Detailed routing took 86 minutes at 10 threads (peak 20.0 GB) and ended clean::

    markers after each pass: 11836 (first pass) ... 70 ... 5 ... 0

Timing ECO
----------

On the routed extraction the ECO read -53.1 ps of setup and -46.0 ps of hold at SS (-32.8 ps
at FF), with the register groups at 568.8 to 643.3 ps and the tiles' registers at 581.5 to
631.5 ps at SS. Its balance added 89 clock buffers, repair then added 215 buffers for slew
and capacitance at the 25% margin, resized 75 cells for setup (+5.2 ps on its estimate) and
inserted 54 hold buffers (1,030 in the second route). 976 nets were routed again::

    markers after each pass: 9489 1217 1010 11 4 4 0

The ECO's detailed route took 77 minutes at 10 threads, since its first passes visit the
whole die.

What the ECO broke
------------------

On the patched extraction setup read -780.6 ps at SS, against -53.1 ps before the ECO. The
worst paths run from the tiles' gradient and state ports through repeaters that the ECO's
electrical repair added::

     3   40.9  214.1  400.5 1228.6 v wire11466/Y (BUFx2_ASAP7_75t_L)
     1   46.9  306.9   79.3 1957.8 ^ wire11354/Y (BUFx2_ASAP7_75t_L)
                 155.5  244.1 2201.9 v _24578_/Y (NOR2x1_ASAP7_75t_SL)
                            -780.6   slack (VIOLATED)

Every net that ``insert_buffer`` splits loses its extracted parasitics, so the repair timed
the clock balance's and its own new nets on wire-load models (EST-0027), and at a margin of
25% it strung 215 small buffers along long nets that the router then laid much longer.
Slew misses went from 129 pins after detailed routing (worst 666.1 ps) to 244 (worst
1,271.8 ps at ``u_tile_9/state_valid``). Setup repair and hold repair ran on the same
estimates. The fix is to repair slew and capacitance on global-route parasitics before
detailed routing, with a margin that covers the router's detours, and to leave the ECO only
the clock balance and hold, timed with ``estimate_parasitics -global_routing`` after its
incremental global route. That run did not fit in this session.

Sign-off
--------

``signoff run signoff/romansh_eq.toml --only`` with every group but the function, power,
drc, lvs, equiv and record checks (commit 157e361, run without ``--record``) gave
SIGNOFF FAIL. The ``goals`` check failed only because the bench did not run; its die-area
goal passes at 82,288 um2 (at most 82,290).

======================  ======================  ======================
Figure                  Second route            Third route
======================  ======================  ======================
Setup WNS at SS         -120.9 ps (53)          -781.4 ps (192)
Hold WNS at FF          -0.9 ps                 +2.9 ps
Port skew at SS         112.1 ps                17.8 ps
Clock slew at TT        108.7 ps                40.8 ps
Clock latency at SS     534.7 ps                642.1 ps
IR drop, worst rail     4.94% (VSS)             1.37%
Slew misses at SS       50 pins                 244 pins
Hold buffers (ECO)      1,030                   54
======================  ======================  ======================

The ``clocks`` and ``ir`` checks pass, and their pending rows are removed. The tile gates'
enables no longer appear among the setup misses. Routing passes with 0 markers, and grid,
placement, structure, exceptions, constrained and sdc pass. Not run on this layout: drc, lvs,
equiv, the bench, coverage, mutants, gatesim and power, and of the project's checks the power
states.

Project checks on the final netlists
------------------------------------

The scan shift simulation passes on all nine top chains (3,687 or 3,688 flops on ``clk``, 84 on
``cfg_clk``), 94.81% of the block's 29,585 flops are behind clock gates, and 3.40% of its
285,663 cells are SLVT. Flat timing (``make flat-timing``) fails on setup, as sign-off does::

    paths               setup       hold
    u_tile_2              9.4       15.8
    top                -432.7       12.9
    top_to_tile        -196.6       11.3
    tile_to_top        -761.7       37.7
    RESULT FAIL setup -761.7 ps at 224 endpoints        (func SS)
    RESULT FAIL setup -473.1 ps at 49 endpoints         (func TT)

Inside the tiles flat timing reads +9.4 ps of setup and +15.8 ps of hold at SS. The results at
FF and in the shift mode were not written down for this layout, so hold inside the tiles at FF
in flat timing is not known from it. The power-state check was not run on this layout.
