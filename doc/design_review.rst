========================
Romansh-EQ design review
========================

Before any design work the plan was checked against the requirements by working
concrete cases through it step by step. The cases covered ordinary operation, limits,
errors and mode changes, and the budgets were recomputed, with one more general pass at
the end. Only faults that could be shown with a failing
case were kept. The plan was fixed for each of them before the RTL was written. A second
review of the fixed plan found two more cases (R2-1 and R2-2). After the RTL freeze the
tile gates' enable and the top's clock distribution were changed (specification, sections
"Clocking" and "Clock distribution"), and the changed plan was reviewed again in the same
way against the requirements alone (R3-1 to R3-12). Release 1.1 adds the histogram
hold, and its plan (specification, section "Histogram hold", and the register map and request
rules of the interface) was reviewed once more against the requirements alone (R4-1 to R4-9).
The runs named below are the testbench runs (``+test=NAME``) and the flow and sign-off runs of
the two levels.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 36 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - At power-up with ``adc_valid`` low the in-flight tracker closes all twelve tile
       root gates, so the tiles never see their reset and the first word meets stale
       valid bits and counters.
     - serious
     - Each root gate is forced open while the compute reset is asserted and for 2
       cycles after, reset control flops never sit behind a stage gate, and the minimum
       reset length covers the synchronizer, the reset register and one edge under
       reset.
     - reset_compute, reset_both, the four-state reset simulation, the tile gate release
       check (``make tile-gate-release``)
   * - DR-2
     - A compute reset after the ``clk`` half has acknowledged clears the acknowledge and
       the read data, so ``cfg_ack`` pulses with cleared data, and after a short reset the
       port answers the next transfer with the previous one's acknowledge.
     - serious
     - The ``clk`` half of the handshake is reset by ``cfg_rst_n`` synchronized into
       ``clk``, and ``rst_n`` only stops a new access from starting.
     - reset_compute
   * - DR-3
     - The wrap register has no reset, so lanes 0 to 8 of the first word after a reset
       read power-up history, and their decisions and gradients differ from start to
       start.
     - serious
     - The wrap register resets to zero and the model starts from zero history.
     - reset_compute, reset_both
   * - DR-4
     - Zeroing the low nibble truncates toward minus infinity, so a far group of
       {+3, -2, -1} runs as {0, -16, -16} and every step down ends in a violation.
     - serious
     - At 4-bit the high segment takes the coefficient rounded half up to a multiple of
       16, saturated at +7, and the low segment is zero.
     - partial
   * - DR-5
     - Updates from words loaded before a step arrive after it and are charged to the
       new level, so with a tail limit of 2 they trigger a second step up at another
       level, the swing count restarts and the hold never starts.
     - serious
     - Every update carries the level of its word, and only updates at the current
       level count.
     - controller
   * - DR-6
     - A tap converged at +5 is used as 0 at 4-bit, sign-sign LMS walks its byte toward
       16, and stepping up restores a worse coefficient than the 4-bit one.
     - serious
     - A tap's integrator is frozen while its group is at 4-bit.
     - precision
   * - DR-7
     - After manual all-4-bit operation the controller returns to automatic mode at
       L = 0 with no record of the lowered groups, so a violation raises nothing and the
       lane stays at 4-bit.
     - serious
     - Manual mode freezes the controller, and leaving it restarts at L = 0 with every
       group at 8-bit and all counts and the hold cleared.
     - manual
   * - DR-8
     - With ``adc_valid`` low there are no updates, so intervals counted in cycles lower
       every eligible group during idle and traffic resumes degraded.
     - minor
     - The interval counts updates at the current level.
     - idle
   * - DR-9
     - With slots tied to cycle parity and valid words only between slots, no update
       ever happens and the controller sees no violation.
     - minor
     - An update starts on a valid word whenever none started in the previous cycle.
     - gaps
   * - DR-10
     - A register next to both tile pins adds a cycle to every forwarded link hop. With
       10 taps the oldest samples pass two forwarded hops, and the latency grows from 11
       to 13 cycles, the bound itself.
     - minor
     - Every forwarded link leaves straight from its link register and crosses the tile.
     - placed timing of the link paths, workload (latency figure). The routed tile meets
       setup on every link path at sign-off (record "Top, fourth route", +5.0 ps at worst),
       and the latency is 11 cycles.
   * - DR-11
     - With 8 taps the 16-operand sum with its carry-propagate add takes 776 to 922 ps
       before OCV and does not fit one stage at LVT.
     - minor
     - Products are resolved at stage 5, the sum is reduced to carry-save form with the
       rounding constant at stage 6 and resolved at stage 7.
     - placed SS timing of stages 5 to 7. The tile meets them at sign-off (+5.0 ps, record
       "Top, fourth route"), with SLVT at 3.47% of the block's cells (``make vt-share`` at
       37d30eb).
   * - DR-12
     - The first IR-drop split left the top short. By the sign-off command's notes
       (``signoff help closing``, section "asap7, at 20,000 cells and more") a block adds
       about 0.2% of its own, while a top at 1.6 W/mm2 drops about 2.7% with one source
       point per bump.
     - minor
     - 0.5% for the tile and 2.5% for the top, with each bump modelled as points over its
       pad.
     - ir at both levels. At sign-off the tile drops 0.45% and the top 1.38% from its
       bumps, an estimate with 2 mW for each SRAM (record "Top, fourth route").
   * - DR-13
     - A tile abstract with the strap layer as a solid M6 blockage forces about 400
       horizontal top nets through the row channel.
     - minor
     - The tile abstract shows the M6 straps as drawn.
     - top global-route congestion. No overflow at global route of the top in any route,
       16.94% of the resources used with M4 the fullest at 29.40% (record "Top, fourth
       route").
   * - DR-14
     - With case analysis on ``scan_en`` in the flow, OpenSTA passes no clock through a
       gate whose test enable is 1, so shift hold on gated flops is never repaired.
     - minor
     - The flow's SDC leaves ``scan_en`` free, and only sign-off's modes set it.
     - shift-mode hold in sign-off. The tile meets hold in the ``shift`` mode at every
       corner (record "Top, fourth route"). The top meets sign-off hold in both modes at
       every corner, +3.6 ps at worst at FF (run top_fourth_route).
   * - R2-1
     - A reset of one domain during a started register access can hang the port or
       acknowledge the wrong access.
     - serious
     - The ``clk`` half keeps an unfinished access and issues it again after a compute
       reset, and the synchronized ``cfg_rst_n`` cancels any pending access.
     - reset_compute, reset_cfg
   * - R2-2
     - Violations at alternating levels restart the single swing count, so the hold
       never starts.
     - serious
     - One swing count per level 1 to 3 that violations at other levels do not clear,
       no count at L = 0, and a level's count cleared when its hold starts.
     - controller
   * - R3-3
     - In the first cycle of a compute reset the registered term is still 0, so only the
       direct reset term holds the gates open there.
     - minor
     - The direct term stays, and no exception covers its path to the gates.
     - tile gate release check (no edge missed under reset), sign-off exceptions and slack
   * - R3-5
     - With the enable registers clocked at their tap, about 238 ps ahead of the top's
       mean, ``adc_valid`` would reach them with negative slack.
     - serious
     - The enable registers are ordinary top registers on their tap's pad, balanced to the
       other registers, so ``adc_valid`` keeps its port budget.
     - top setup at SS, +6.1 ps at sign-off (run top_fourth_route, commit 37d30eb)
   * - R3-6
     - The sample gate's copies take their enable from ``adc_valid``. Buffers between a copy
       and its registers would clock the copy early and cut that budget.
     - serious
     - Balance buffers go ahead of each gate copy, never between the copy and its registers.
     - clock gating checks in sign-off slack at SS, passing (run top_fourth_route, commit
       37d30eb)
   * - R3-7
     - Equal buffer depth does not give equal tap delay, since the strips' wires are longer
       than the spine's, and the tile gates have no pad.
     - serious
     - After global routing and again on the routed extraction, every register group and
       every tile is delayed to the latest of them at SS, tiles ahead of their gates.
     - clock balance reports of the route and ECO stages, sign-off clocks
   * - R3-8
     - Pads sized at SS may not track at FF.
     - serious
     - Pads and balance buffers are clock buffers of the tiles' own kind, and the balance is
       reported at FF too.
     - balance reports at FF, sign-off hold at FF, flat timing at FF
   * - R3-9
     - The compute reset reaches all twelve enables across the die.
     - minor
     - Nothing more, since it has about a cycle less the tile insertion.
     - top setup at SS, +6.1 ps at sign-off (run top_fourth_route, commit 37d30eb)
   * - R3-10
     - Scan shift through the enable registers and the gate copies made in the flow.
     - minor
     - The enable registers are clocked with the other top registers, every gate copy gets
       ``scan_en`` on its test enable, and equivalence compares with the new synthesis.
     - scan shift simulation, sign-off equiv and shift-mode hold
   * - R3-11
     - The plan did not say how ``cfg_clk`` is distributed.
     - minor
     - The tree builder builds it as before. It clocks only the register port.
     - sign-off clocks (``cfg_clk`` port registers)
   * - R3-12
     - The tile's insertion in its view assumes an input slew, which the gate and its wire
       set.
     - minor
     - The gates are ``ICGx4`` beside each tile's clock pin. The pins read 26 to 45 ps of
       slew at SS on global-route parasitics (tree stage of run top_third_route).
     - sign-off clocks (clock slew)

   * - R4-1
     - Hold set, a ``HIST`` write of 0 to a bin, two held updates of it, the hold cleared and
       one update after. The rows on a clear against updates and on back-to-back accesses
       counted every started update (3), where the hold gives 1.
     - serious
     - An update that counts toward a bin is one that writes. Held updates are lost, not
       deferred, and ``UPDATES`` counts them.
     - hold (all 1,024 bins against the model), model checks of the hold
   * - R4-2
     - The read row under the hold gave the count "when the hold took effect", but the update
       that started at that edge still writes two edges later.
     - serious
     - A read returns the count after the writes of every update started at or before the
       edge that set the hold.
     - hold (edge-dependent bins checked for each possible edge)
   * - R4-3
     - The edge E of the ``CONTROL`` write cannot be seen at the ports, so a bench could not
       tell which updates a snapshot holds.
     - serious
     - The write takes effect at one ``clk`` edge between the request and the acknowledge,
       and a snapshot equals the histograms at one such edge.
     - hold (the edge is found from the decisions, since the same write changes the flags,
       and must lie between request and acknowledge)
   * - R4-4
     - With and without the hold the controller differs unless the port accesses are the
       same, because every ``HIST`` access skips one update.
     - serious
     - The equality holds for the same accesses at the same edges with only ``CONTROL[3]``
       different, and the skip is stated.
     - hold (``STATUS``, ``SWINGS`` and ``UPDATES`` against a run without the hold), model
       checks
   * - R4-5
     - A compute reset with a writing update in flight: the plan did not say whether its
       write two edges later happens.
     - serious
     - An update whose write edge is the first edge under reset still writes its count,
       one whose write edge falls later writes nothing, and a held update never writes.
     - reset_compute (operations in flight at a compute reset), hold (compute reset in held
       traffic)
   * - R4-6
     - Read literally, the clear rule also held updates from before the hold was set.
     - minor
     - The rule is stated once: an update writes exactly when the hold bit was 0 just before
       its start edge.
     - hold, model checks of both slot parities
   * - R4-7
     - Setting the hold by writing 8 to ``CONTROL`` turns adaptation and the controller off.
     - minor
     - The snapshot procedure reads ``CONTROL`` and writes it back with bit 3 changed.
     - hold (the write keeps the other bits)
   * - R4-8
     - A compute reset in the middle of a snapshot clears the hold unseen.
     - minor
     - Software reads ``CONTROL`` again before the clear and discards the snapshot if bit 3
       is 0.
     - hold (``CONTROL`` read in the first cycle after the reset)
   * - R4-9
     - "Hold" named both the controller's hold timer and the histogram hold.
     - minor
     - The register map says "controller hold" for ``STATUS[8]``, ``SWING`` and ``HOLD``.
     - none needed

Four more cases were worked through and showed no fault, so the plan kept them unchanged.
Ordering step-down by magnitude (DR-15) stands, because with the rounding of DR-4 the loss
of a tap is at most 8 LSB, and at most its magnitude for small taps. Registering the tile
gates' enable a cycle ahead (R3-1) leaves the enable equal to the planned one in every cycle
after the first edge. We worked this through power-up, a reset in a stream, a release with a
word in the first cycle, an isolated word and toggling ``adc_valid``, and the tile gate
release check compares the two in every cycle. ``valid[TILE_LAST_STAGE-2:0]`` (R3-2) needs
``TILE_LAST_STAGE`` of at least 2, which holds, since it is 13 with three link hops and
cannot fall below 12. The twelve enable registers are unknown at power-up (R3-4), but the
direct reset term masks them until they load under reset, which the four-state reset
simulation covers.

The hold's review also worked 22 cases through the changed plan that showed no fault, among
them a set at the edge of an update start, gapped traffic, back-to-back set and clear, a
same-value write, a ``HIST`` access against a held update, saturation at 2^32 - 1 under the
hold, a configuration reset while held and the first access after each reset. The hold run and
the model checks cover each of them.
