=========================
Romansh-EQ specification
=========================

Romansh-EQ is the receive equalizer of one 106.25 Gb/s PAM4 lane. It is made for an
eight-lane 800G optical DSP, so the die carries eight copies of the block. Every cycle
of the compute clock ``clk`` the ADC front end delivers a word of 48 signed 7-bit
samples (53.125 GBd), and the block returns 48 two-bit decisions to the FEC. The block is
hardened on ASAP7 and is built to close at 1.107 GHz at the SS corner (0.63 V, 100 C).

The work is split over two levels. Twelve identical tiles (``eq_tile``, instances
``u_tile_0`` to ``u_tile_11``) each run a feed-forward equalizer (FFE) of ``FFE_TAPS``
taps and the speculative half of a one-tap decision-feedback equalizer (DFE) on four of
the word's 48 samples, positions 4i to 4i+3 for tile i. Like the RTL (``lane_datapath``,
``pick_lane``), this document calls sample position j of the word lane j, and a lane
here is never one of the DSP's serial lanes. The top (``romansh_eq``) resolves the DFE
across the word, adapts the coefficients with sign-sign LMS, keeps four error
histograms, runs the precision controller and serves the register port.

A word flows as follows. The top registers the samples and hands each tile its four
lanes. The tiles pass samples around a ring so that every lane sees the earlier samples
its FFE needs. Each tile multiplies, sums, rounds and slices every lane for each
possible previous decision, and reports a map from incoming to outgoing DFE state with
the matching candidate decisions. The top composes the twelve maps, picks the
decisions with the block state and sends every tile its incoming state. The tiles then
form slicer errors and gradient terms, which return to the top's integrators and
histograms. The precision controller watches the histogram updates and moves three tap
groups between 8-bit and 4-bit coefficients to save power when the signal allows it.

The FFE length is the package parameter ``FFE_TAPS`` in ``eq_pkg``. It is set to 10 and
is never overridden per instance. The first synthesis and placement of the tile at 8 taps
(run record "Tile trial placement") placed 17,385 cells, far below the 26,000 cells of the
tile on which the block's size is based. Ten taps, the top of the accepted range of 6 to
10, comes nearest.


Number formats
==============

Samples and coefficients
------------------------

Samples are 7-bit two's complement. Lane j of a word is ``adc_data[7j+6:7j]``, and lane
j of word t is sample n = 48t + j of the stream. Words are counted from the first word
accepted after the last compute reset, and every sample before it (n < 0) is taken as
zero.

Coefficients c_k (k = 0 to ``FFE_TAPS`` - 1) are 8-bit signed. Tap k multiplies
x(n-k), and the main cursor is tap ``CURSOR`` = 2, so taps 0 and 1 are precursor taps.
A coefficient of 32 is unity gain.

FFE sum and rounding
--------------------

The FFE output of sample n is

::

   sum(n) = SUM over k of c'_k * x(n-k)
   y(n)   = sat9((sum(n) + 16) >>> 5)

where c'_k is the coefficient as used for this word (see `Reduced precision`_) and
``sat9`` saturates to the range -256 to 255. The sum is kept at full width. A product
is at most 128 * 64 = 8,192 in magnitude, so ten taps stay within 81,920, and 18 bits
signed are enough. The shift of 5 with the constant 16 rounds half up, which means
halves round toward plus infinity for both signs. The result must be bit-exact to the
reference model.

.. list-table:: Rounding examples
   :header-rows: 1

   * - sum
     - y
     - note
   * - 2016
     - 63
     - unity main tap (32) on a sample of 63
   * - 100
     - 3
     - 3.125 rounds down
   * - 48
     - 2
     - 1.5 rounds up
   * - 47
     - 1
     -
   * - -48
     - -1
     - -1.5 rounds up to -1
   * - -49
     - -2
     -
   * - 8175
     - 255
     - largest sum that does not saturate
   * - 8176
     - 255
     - would be 256, saturated
   * - -8209
     - -256
     - would be -257, saturated

Segments
--------

Every multiply is split into a high and a low segment. With c = 16h + l, the high
segment h = c[7:4] is signed (-8 to 7) and the low segment l = c[3:0] is unsigned (0 to
15), so x * c = 16 * (x * h) + x * l. Each segment product fits 11 bits signed. For
example, c = -3 (8'hFD) gives h = -1 and l = 13.

Reduced precision
-----------------

A tap group runs at reduced precision when the word's flag for that group is 1. Its low
segments are then zero and the high segment takes the coefficient rounded half up to a
multiple of 16 and saturated at +7:

::

   l = 0
   h = clamp(floor((c + 8) / 16), -8, 7)
   c' = 16 * h

We round instead of simply dropping the low nibble, because the high nibble alone
truncates toward minus infinity and turns every tap from -15 to -1 into -16. A small
far group such as {+3, -2, -1} would become {0, -16, -16}, which costs 32 LSB of error
and makes every step down fail. With rounding the error of a tap is at most 8, except
for 120 to 127, which saturate at 112.

.. list-table:: Reduced-precision examples
   :header-rows: 1

   * - c
     - c'
   * - -1, -2, -8
     - 0
   * - -9
     - -16
   * - 7
     - 0
   * - 8
     - 16
   * - 103
     - 96
   * - 104, 119, 120, 127
     - 112
   * - -128
     - -128

The main tap has no group and is always used at 8 bits.

Slicer, DFE and error
---------------------

A PAM4 decision is an index d from 0 to 3 for the level a(d) = 2d - 3 (that is -3, -1,
+1, +3). The decision code on ``dec_data`` is d, lane j at ``dec_data[2j+1:2j]``. The
level unit A is an 8-bit unsigned register (``LEVEL``) and the DFE tap b is 8-bit
signed. With p the previous decision, the slicer computes

::

   z = y - b * a(p)
   d = [z >= -2A] + [z >= 0] + [z >= 2A]

and the DFE takes d(n) = slicer(y(n), p = d(n-1)). After a compute reset the previous
decision d(-1) is the block state S = 0. The slicer error is

::

   e(n) = y(n) - b * a(d(n-1)) - A * a(d(n))

which fits 12 bits signed. For example, with A = 20 and b = 0, y = 50 gives z = 50,
d = 3 and e = 50 - 60 = -10.

Gradient terms
--------------

We use sgn(v) = -1 for v < 0 and +1 otherwise, so sgn never returns zero. Each tile sums
its four lanes n of one word into

::

   g_k = SUM over n of -sgn(e(n)) * sgn(x(n-k))        k = 0 to FFE_TAPS - 1
   g_b = SUM over n of  sgn(e(n)) * sgn(a(d(n-1)))

Each term is one of -4, -2, 0, 2 and 4 and travels as 4-bit two's complement.
sgn(a(d)) is +1 for d of 2 or 3 and -1 otherwise.


Pipeline
========

Let c_t be the ``clk`` edge at which word t (``adc_valid`` = 1) is loaded into the
top's sample input register. Words move one stage per cycle. Bubbles never stall
anything. Every data register of a stage loads only when the valid bit of the previous
stage is 1, and the valid bits load every cycle. After a gap the window of a word
therefore holds the last valid word before the gap, as if the gap were not there, and
every register that a valid word reads was written by an earlier valid word or by
reset.

The table gives the stages at 10 taps, which are the design's. The third link hop adds
one stage before the window, and in the RTL the window is at stage 3 + ``STAGE_SHIFT``.
With 6 to 9 taps two hops suffice, so the window is one stage earlier (stage 3), every
later stage and edge in this specification is one earlier too, and the latency is 10. The
edges of `What a word uses`_ move one earlier as well, so a word takes F as it stands
after c_t and the coefficients and A as they stand after c_t+1. The loop delays counted
in words do not change.

.. list-table:: Pipeline of word t
   :header-rows: 1
   :widths: 10 8 82

   * - Edge
     - Level
     - Loaded for word t
   * - c_t
     - top
     - stage 0, sample input register (``adc_data``, ``adc_valid``)
   * - c_t+1
     - tile
     - stage 1, tile input register with the tile's own four samples
   * - c_t+2
     - tile
     - stage 2, link capture of the predecessor's samples, own samples delayed
   * - c_t+3
     - tile
     - stage 3, link capture of the second predecessor's samples, earlier samples
       delayed
   * - c_t+4
     - tile
     - stage 4, link capture of the third predecessor's samples with the operand window
       aligned, the word's flags and the low-segment operand copies
   * - c_t+5
     - tile
     - stage 5, segment products resolved, b and A captured with the word
   * - c_t+6
     - tile
     - stage 6, FFE sum in carry-save form with the rounding constant 16
   * - c_t+7
     - tile
     - stage 7, y resolved, rounded and saturated, and the 12 slicer thresholds from b
       and A
   * - c_t+8
     - tile
     - stage 8, four candidate decisions a lane
   * - c_t+9
     - tile
     - stage 9, tile output register (``map_out``, ``cand_out``)
   * - c_t+10
     - top
     - stage 10, prefix maps P_1 to P_12, candidate sets held
   * - c_t+11
     - top
     - stage 11, block state S, ``dec_data``, ``dec_valid``, the incoming state of every
       tile and the pick lane
   * - c_t+12
     - tile
     - stage 12, ``state_in`` and ``pick_lane`` captured
   * - c_t+13
     - tile
     - stage 13, tile output registers ``grad_out``, ``pick_error``, ``pick_level``
   * - c_t+14
     - top
     - stage 14, gradient partial sums and the histogram operation register
   * - c_t+15
     - top
     - stage 15, gradient totals G, SRAM read of an update started at stage 14, the
       controller acts on that update
   * - c_t+16
     - top
     - stage 16, integrators updated, SRAM write of the count plus one

The latency from the sample input register to the decision output register is 11
cycles (stage 0 to stage 11), against the bound of 13. The bench's workload run reports
it as ``FIGURE latency_cycles``. The two spare stages are kept for timing fixes found at
placement.

What a word uses
----------------

A word takes its flags and coefficients from the top registers at fixed edges, which is
what the reference model needs.

.. list-table::
   :header-rows: 1

   * - Item
     - Value used by word t
     - Path
   * - flags
     - controller flag register F as it stands after edge c_t+1
     - F, top broadcast register, tile input register, captured with the word at
       stage 4
   * - c_k, b
     - integrators' upper bytes as they stand after edge c_t+2
     - top broadcast register, tile coefficient input register, used from stage 4 to
       stage 5 (b is captured with the word at stage 5 and travels with it to stage 13)
   * - A
     - ``LEVEL`` register as it stands after edge c_t+2
     - as b

F has one bit per group, and 1 means the group is at 4-bit. The level of a word is the
number of ones among its flags. The broadcast registers at the top load every cycle
without a gate, and the tile's coefficient and flag input registers load on every edge
of the tile clock. The path length is the same to every tile, so all 48 lanes switch
coefficients and flags on the same word.

A word is summed either wholly at 8 bits or wholly at 4 bits in each group, because its
flags are fixed when its operands are loaded and travel with it. A register write at
edge E to an integrator or to ``LEVEL`` is first used by the word with c_t = E - 2, and
a change of F at edge E by the word with c_t = E - 1.


Ring link and tap groups
========================

A lane needs the ``FFE_TAPS`` - 1 samples before it. With 10 taps lane 0 of a tile needs
x(n-9), which lies in the third preceding tile, so the ring has ``LINK_HOPS`` = 3 hops.
The package derives the hop count, the stage shift and the window size from the FFE
length (integer division):

::

   LINK_HOPS   = (FFE_TAPS + 2) / 4
   STAGE_SHIFT = LINK_HOPS - 2
   WINDOW      = 4 * (LINK_HOPS + 1)

The link ports are packed arrays with one 28-bit entry per hop. ``link_in[h]`` carries
the samples of the tile h + 1 places up the ring, so hop 0 brings the predecessor's own
samples, hop 1 the second predecessor's and hop 2 the third predecessor's.
``link_out[h]`` is the tile's register of stage h + 1. It holds the tile's own samples
for h = 0 (the tile input register), the predecessor's for h = 1 and the second
predecessor's for h = 2, and it drives ``link_in[h]`` of the successor. The capture of
``link_in[h]`` loads at stage h + 2 on the valid bit of stage h + 1, so the oldest hop
goes straight into the window. Every link output leaves straight from its register and
crosses the tile to its far edge, so every hop runs register to register in one cycle.
Each tile delays its own samples and those of the nearer hops until the oldest hop
arrives.

At stage 4 tile i holds a window of ``WINDOW`` = 16 samples.

.. list-table:: Window of tile i at 10 taps
   :header-rows: 1

   * - m
     - Source
     - Lanes
   * - 0 to 3
     - hop 2, third predecessor
     - 4i-12 to 4i-9
   * - 4 to 7
     - hop 1, second predecessor
     - 4i-8 to 4i-5
   * - 8 to 11
     - hop 0, predecessor
     - 4i-4 to 4i-1
   * - 12 to 15
     - own samples
     - 4i to 4i+3

Lane j and tap k use window sample m = ``WINDOW`` - 4 + j - k, which is m = 12 + j - k
at 10 taps. Lane 0 with k = 9 reaches m = 3, so samples 0 to 2 are never read and are
not stored. With two hops the window holds 12 samples, and the oldest hop brings the
second predecessor's samples.

Tile 0 takes its link inputs from tile 11 through the wrap register at the top. The
wrap register adds one cycle, which makes the view of tile 0 one word older, as it must
be. It has one part per hop. Part h loads tile 11's ``link_out[h]`` when the top's
stage-(h+1) valid shadow is 1 and drives ``link_in[h]`` of tile 0. Every part resets to
zero, so the first word after a reset sees zero history, exactly like the model. With
10 taps, lanes 0 to 8 of the first word read the wrap register.

The taps fall into three groups by their distance from the main cursor. The main tap
has no group.

.. list-table:: Tap groups by distance from the cursor
   :header-rows: 1

   * - ``FFE_TAPS``
     - group 0 (distance 1)
     - group 1 (distance 2)
     - group 2 (distance 3 or more)
     - link hops
     - latency
   * - 6
     - 1, 3
     - 0, 4
     - 5
     - 2
     - 10
   * - 7
     - 1, 3
     - 0, 4
     - 5, 6
     - 2
     - 10
   * - 8
     - 1, 3
     - 0, 4
     - 5, 6, 7
     - 2
     - 10
   * - 9
     - 1, 3
     - 0, 4
     - 5 to 8
     - 2
     - 10
   * - 10
     - 1, 3
     - 0, 4
     - 5 to 9
     - 3
     - 11

The RTL and the model are written with ``LINK_HOPS``, ``STAGE_SHIFT`` and ``WINDOW``, so
they hold for every length in the accepted range of 6 to 10 taps. The function
``eq_pkg::tap_group`` gives the group of a tap.


Map composition and block state
===============================

At stage 9 each tile chains its four lanes for every incoming state s from 0 to 3. Lane
0 uses p = s, and lane j uses the decision of lane j-1. The four decisions form the
candidate set s, and the decision of lane 3 is the outgoing state map[s]. The tile
sends ``map_out[2s+1:2s]`` = map[s] and ``cand_out[8s+2j+1:8s+2j]`` = decision of lane
j given s.

At stage 10 the top forms the prefix maps P_i = map_(i-1) o ... o map_0 for i = 1 to 12
in a tree. P_i[s] is the incoming state of tile i when tile 0's incoming state is s, and
P_0 is the identity. At stage 11, when the stage-10 valid bit is 1, the top loads

- s_i = P_i[S] as the incoming state of tile i (``state_in``),
- ``cand_i[s_i]`` into the lanes of tile i in ``dec_data``,
- S with P_12[S].

``dec_valid`` follows the stage-10 valid bit. ``dec_data`` and ``state_in`` hold their
values while no valid word arrives, and ``dec_data`` has no reset. S resets to 0.

The block state is a 2-bit register behind a four-way select, and it must close in one
cycle, because S of word t+1 depends on S of word t. Everything heavy is in the prefix
tree of stage 10, which does not depend on S. For example, if every lane of tile 0
decides 3 whatever came before, map_0 is constant 3, P_1 is constant 3, and tile 1 sees
state 3 for every S.


LMS adaptation
==============

The top holds one 20-bit signed integrator I_k for each FFE tap and I_b for b. The
coefficient is the upper byte I[19:12]. After reset every integrator is 0 except
I_CURSOR = 32 * 4096 (20'h20000), which gives the main tap unity gain.

The gradient terms of the twelve tiles are summed in a pipelined tree into G_k and G_b
(-48 to 48). For every valid word t the integrators then take, at edge c_t+16,

::

   I = clamp(I + (G << STEP), -2^19, 2^19 - 1)

where STEP is the ``STEP`` register (0 to 7). A tap keeps its integrator (it is frozen)
when ``CONTROL.adapt`` is 0, when its ``FREEZE`` bit is 1, or, for FFE taps only, when
its group's flag in F as it stood before that edge is 1. The main tap and b have no
group. Freezing a tap while its group is at 4 bits means that stepping back up restores
the coefficient it had, instead of one that drifted while the tap was used as a multiple
of 16.

The loop delay is exact. The update of word t is written at edge c_t+16, and word u
reads the integrators as they stand after c_u+2, so the update is first used by the
word with c_u = c_t+14. In continuous traffic that is word t+14, and in general it is
any word loaded 14 or more cycles after word t. The 13 words between use older
coefficients.

A register write to an integrator in the same cycle as its update wins, and that update
is lost.


Error histograms
================

Four ``fakeram7_256x32`` macros behind ``eq_histogram_ram`` hold one histogram per PAM4
level. Histogram d counts the clipped errors of the picked lanes that decided d. Each
count is 32 bits and saturates at 2^32 - 1. SRAM contents are not reset.

Slots
-----

An update needs a read and a write, so updates start at most every other cycle. The slot
rule is computed at stage 11 and delayed with the word to stage 14. Word t gets a slot
when it is valid and the word at stage 11 in the previous cycle did not get one
(``slot11 <- v10 & ~slot11``). In continuous traffic every other word gets a slot. With
a one-word gap after every word, every valid word gets a slot.

.. list-table:: Slot example
   :header-rows: 1

   * - cycle
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - valid
     - 1
     - 1
     - 1
     - 0
     - 1
     - 0
     - 1
     - 1
   * - slot
     - 1
     - 0
     - 1
     - 0
     - 1
     - 0
     - 1
     - 0

Pick
----

The pick index r (0 to 47, reset 0) rotates over the lanes. The word with a slot picks
lane r, which is lane r % 4 of tile r / 4, and r then advances to (r + 1) mod 48. The
top sends ``pick_lane`` = r % 4 to all tiles at stage 11 and keeps r / 4 with the word
to stage 14, where it selects that tile's ``pick_error`` and ``pick_level``. In
continuous traffic each lane is picked once every 96 words.

The tile reports e8 = clamp(e, -128, 127). The update reads bin e8 + 128 (0 to 255) of
histogram d. In the example above (d = 3, e = -10) the update adds one to bin 118 of
histogram 3. The controller's tail test uses ``|e8|`` (0 to 128).

SRAM operations
---------------

An operation starts when the histogram operation register loads at edge c (stage 14
for an update). It reads at c+1, and an update writes the count plus one, saturating,
at c+2. A register-port read also reads at c+1 and returns the data captured at c+2,
and a register-port write writes at c+1. No operation may start at the edge right after
another one started. An operation therefore always reads after the previous one wrote,
and two updates of the same bin need no bypass.

At each edge the engine decides as follows:

1. If a register-port histogram access is pending and no operation started at the
   previous edge, the access starts, and a slot update arriving now is skipped.
2. Otherwise, if a slot update arrives and no operation started at the previous edge,
   the update starts.
3. Otherwise a slot update arriving now is skipped.

A skipped update is not counted anywhere, neither in the histogram nor in
``UPDATES`` nor by the controller. Without register accesses during traffic no update
is ever skipped. ``UPDATES`` counts started updates (32 bits, wrapping, reset 0), held ones included (see
`Histogram hold`_).

Histogram hold
--------------

Software reads the histograms one bin at a time, and a read of all 1,024 bins takes tens
of microseconds while updates go on. To read a picture of one moment, software sets
``CONTROL.hist_hold`` (release 1.1), reads the bins and clears it again. While the hold
stands, a started update reads its bin but writes nothing, so every bin keeps its count.
Held updates are lost to the histograms, not deferred.

An update writes its count exactly when ``hist_hold`` was 0 just before its start edge.
The update that starts at edge c copies the bit into the operation register, and that
copy decides its write at c+2. A write to ``CONTROL`` takes effect at the ``clk`` edge E
that performs it. After a write at E that sets the hold, the update started at E still
writes its count, even though its write edge c+2 comes after E, and every update that
starts after E is held. After a write at E that clears the hold, the update started at E
is held, and every update that starts after E writes. An update therefore always writes
its whole count or nothing. For example, with continuous traffic, a write that sets the
hold at edge 1,000 lets the update started at 1,000 write at 1,002, and the update
started at 1,002 is held. A write that clears the hold at edge 2,000 holds the update
started at 2,000, and the update started at 2,002 writes at 2,004.

The hold changes only the SRAM write. A held update has started in every other respect.
It occupies the engine's edge as any started update does (no operation starts at the
next edge), it is counted in ``UPDATES``, and the controller counts it exactly as without
the hold. For the same register accesses at the same edges, with only ``CONTROL[3]``
different, the controller's intervals, violations, steps, swings and hold timer are the
same cycle for cycle. Note that every ``HIST`` access in continuous traffic skips one
update, hold or no hold, so reading all 1,024 bins removes 1,024 updates from
``UPDATES`` and from the controller.

Register-port ``HIST`` reads and writes work as before and keep the slot rule. A ``HIST``
write under the hold sets the bin, which then keeps the written count until the hold is
cleared. In the rules of the Romansh-EQ interface, section "When requests meet", an
update that counts toward a bin is one that writes, so held updates never appear in a
count.

Seen from the register port, the write to ``CONTROL`` takes effect at some ``clk`` edge
between the request and the acknowledge. A snapshot read under the hold is therefore
equal to the histograms as they stood after the writes of every update started at or
before one such edge. To take a snapshot, software reads ``CONTROL``, writes it back with
bit 3 set and the other bits unchanged (so that adaptation and the controller go on),
reads the bins, reads ``CONTROL`` again and then clears bit 3. If the second read finds
bit 3 at 0, a compute reset came in between and the snapshot is discarded.

A compute reset clears ``hist_hold`` with the rest of ``CONTROL``. An update whose write
edge is the first edge under reset still writes its count, and one whose write edge falls
later writes nothing. A held update never writes. A configuration reset leaves
``hist_hold`` as it is.

Precision controller
====================

The controller lowers tap groups to 4-bit coefficients while the error histograms show
margin, and raises them again as soon as the margin is lost. Its state is the flag
register F (3 bits), the stack of lowered groups in the order they were lowered, an
interval count (16 bits), a tail count (8 bits), one swing count for each of the levels
1, 2 and 3 (4 bits each) and a hold timer (24 bits). The current level L is the number
of ones in F.

Counting
--------

Every started update reaches the controller at edge c_t+15 with the level of its word
and ``|e8|``. The update counts when ``CONTROL.auto`` is 1, ``CONTROL.manual`` is 0 and the
word level equals L. A counted update gives interval' = interval + 1 and
tail' = tail + 1 if ``|e8|`` >= ``MARGIN``, else tail' = tail. Then exactly one of the
following happens.

1. A violation occurs when tail' equals ``TAIL`` (``TAIL`` = 0 never violates). The
   interval restarts (interval and tail go to 0). If L is 1 or more, the group on top
   of the stack is popped and its flag goes to 0, and swing[L] of the level before the
   step is incremented. If swing[L] then equals ``SWING`` (and ``SWING`` is at least 1),
   the hold timer is loaded with ``HOLD`` and swing[L] is cleared. At L = 0 nothing else
   happens and no swing is counted.
2. Otherwise, if interval' equals ``INTERVAL`` (``INTERVAL`` = 0 never matches), the
   interval restarts. If the hold timer was 0 before this edge, the controller steps one
   group down. It looks at the groups whose flag is 0 and whose largest tap magnitude
   (``|c|``, 0 to 128) is at most ``MAGNITUDE``. It sets the flag of the one with the
   smallest largest magnitude (ties go to the lowest group number) and pushes it on the
   stack. When no group is eligible, nothing changes.
3. Otherwise interval' and tail' are kept.

The magnitudes come from two register stages, so the choice stays within one cycle.
At every edge a register per grouped tap loads ``|c|`` of the integrator's upper byte,
and a register per group loads the largest of its taps' magnitude registers. The choice
at an edge reads the group registers, which hold the coefficients as they stood after
the edge three edges earlier. Both stages load in reset and in idle cycles too, so they
hold the reset coefficients long before the first interval can end.

The hold timer counts down by one at every edge while it is not 0, except in manual mode.
A violation at edge V that starts a hold loads it with ``HOLD``, so no interval end steps
down at the ``HOLD`` edges after V. The comparisons are equalities, so when software
lowers ``TAIL``, ``INTERVAL`` or ``SWING`` below a count that is already running, that
count has to wrap before it matches again.

Only updates made at the current level count. After a step at edge E the words loaded
before E are still in flight at the old level. In continuous traffic that is 13 words,
and six or seven of them get slots, so several updates from the old level arrive after
every step. They are ignored, so they can neither end the interval nor trigger a
second step. The interval is counted in updates and not in cycles, so an idle lane
never steps down.

Swing counts are kept per level, and a violation at one level never clears the count
of another. A level's count is cleared only when its hold starts (and when the
controller leaves manual mode or is reset). With the reset values (``TAIL`` 4,
``MARGIN`` 64, ``INTERVAL`` 256, ``SWING`` 3), a group steps down after 256 counted
updates with fewer than four errors of magnitude 64 or more, which takes 512 words in
continuous traffic. The third violation at the same level starts a hold of 65,536
cycles, about 59 us.

For a decision at level -1 or +1 the error is at most A in magnitude, and the outer
decisions exceed A only outward. A violation therefore sees margin loss only when
``MARGIN`` is below A. The reset values (``MARGIN`` 64 against A = 20) see only overshoot
beyond the outer levels, so software sets ``MARGIN`` below A before it sets
``CONTROL.auto``.

Manual and stopped modes
------------------------

With ``CONTROL.manual`` = 1, F follows ``CONTROL.manual_flags`` (including later writes
to it) and the controller is frozen. Nothing is counted and the hold timer stops.
Entering manual mode clears nothing. A write that changes ``manual`` from 1 to 0 sets F
to 0, empties the stack and clears the interval, tail and swing counts and the hold
timer, so the controller restarts at L = 0 with every group at 8 bits. Without this a
violation after manual all-4-bit operation would find no group to raise.

With ``CONTROL.auto`` = 0 and ``manual`` = 0, counting stops, F keeps its value and the
hold timer still counts down.

A reset sets F to 0, empties the stack and clears every count.

Relation to the canary stepping policy
--------------------------------------

The policy follows the supply-voltage stepping of "Canary: A Variation Resilient FF to
Eliminate Design Margin for Energy Reduction" (T. Sato and Y. Kunitake), with our level
L in place of the voltage step and a histogram margin violation in place of a predicted
timing error. In section 4.3 of that paper the voltage drops one step after an interval
without a predicted error and rises at once, mid-interval, when an error is predicted.
The paper offers a rise of one step or a rise to the highest voltage. We take the rise
of one step, which is popping one group.

Section 4.4 of the paper damps oscillation by remembering the voltage of the last error,
counting errors at that voltage, restarting the count when an error comes at another
voltage, and stopping the voltage drop for a set time once the count passes a
threshold. We depart from it in three places.

- The swing count is kept per level, and a violation at another level does not clear
  it. In our loop a step is followed by stale updates and the level can alternate
  between two values, and with one remembered level the count kept restarting and the
  hold never started.
- The interval counts updates at the current level instead of time, for the reasons
  given above.
- The hold starts when the count reaches ``SWING``, and the count of that level is then
  cleared.


Clocking
========

``clk`` is the compute clock with a period of 903.3 ps (1.107 GHz). The symbol clock over
48 would be 903.5 ps, so the constraint is 0.2 ps tighter than the line rate needs.
``cfg_clk`` is the configuration clock at 125 MHz (8 ns), asynchronous to ``clk``. The
setup uncertainty is 27 ps and the hold uncertainty 8 ps on every clock. The timing of
the top ports is given in the Romansh-EQ interface, section "Top ports".

``clk`` enters at the south middle of the spine. Each tile gets its clock from a root
clock gate at the top, an ``ICGx1`` behind the wrapper ``eq_clock_gate``, whose test
enable is ``scan_en``. The gate is open in a cycle when the compute reset is asserted,
when the reset hold is set, or when any of the top's shadow valid bits v0 to v12 is set.
So it closes once no valid word is in that tile's pipeline and opens again when v0 is
set, in time for the first tile edge of the next word. All but the first term are known
a cycle ahead, so each gate registers their next value in a flop placed beside it
(``g_tile_gate[i].enable_q``) and ORs in the compute reset. The enable's logic then ends
on a register clocked like the rest of the top, and only that register and the compute
reset reach the gate. Inside the tile every register loads with its stage's valid bit,
and synthesis maps these enables to ``ICGx1`` gates. The flow sizes the tile root gates
and the tile's copies of its port-enabled gates up to ``ICGx4`` (LVT for the root gates,
SLVT for the copies, each copy driving at most 32 registers). The low-segment operand
registers of group g load only when the word's flag g is 0, which holds their multiplier
inputs still at 4 bits, and the low-product registers are gated the same way. The sum
masks the low products of the groups whose flag is 1.

Only the register port crosses between the clocks. The ``cfg_clk`` domain holds the port
registers alone (the sampled ``cfg_req``, the address, write-enable and write-data
holding registers, the ``cfg_ack`` and ``cfg_rdata`` output registers and the
acknowledge synchronizer). The ``clk`` domain holds the request synchronizer and the
``clk`` half of the handshake. The holding registers and the read-data hold are stable
by the handshake whenever the other domain samples them, so only the request and the
acknowledge pass through synchronizers. Every synchronizer is an ``eq_sync`` of two
flops without reset.

Clock distribution
------------------

The top's tree is built for this die. A trunk of ``BUFx12`` clock buffers runs from the
pin up the spine to the row channel. From there four branches of equal buffer depth
reach 32 taps, a binary tree along each of the south strip, the row channel and the
north strip (eight taps each, at the middles of eighths of the core's width) and one
along the spine. No trunk buffer drives more than 65 um of wire, and the trunk nets
drive buffers only, so global routing keeps them on M4 and above.

Each tile gate is clocked from its nearest tap directly. The top's registers near a tap
are clocked through a pad of clock buffers and a small tree below it, and a gated group
whose registers lie near several taps gets a copy of its gate at each of them, clocked
from that tap's pad. Each group of registers is then padded until its mean clock
arrival matches the tiles' registers, which sit a gate and the tile's own insertion
(about 208 ps at SS) behind their tap. The pads use the same buffers as the tiles' own
trees, so the match holds at FF too.


Resets
======

``rst_n`` (compute) and ``cfg_rst_n`` (configuration) are asynchronous and active low at
the pins. Each is synchronized by two flops in its own domain and then used as a
synchronous reset. ``cfg_rst_n`` is also synchronized into ``clk`` by two flops, and that
copy resets the ``clk`` half of the handshake. The compute reset reaches the tiles
through one more register at the tile input (tile port ``rst_n``). Datapath registers
have no reset, except the wrap register. Valid bits, state, counters and registers
have one.

The tile root clock gates are forced open while the compute reset is asserted and for 2
cycles after it, so the tiles see their reset and its release. No reset control flop
sits behind a stage gate.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum
   * - ``rst_n`` alone
     - low for 8 ``clk`` cycles
   * - ``cfg_rst_n`` alone
     - low for 4 ``cfg_clk`` cycles
   * - both together
     - the same, each in its own clock

For ``rst_n`` the reset passes the two synchronizer flops (three edges when the first
flop resolves late) and the tile's reset register before it reaches the tile flops, and
every valid bit clears at the first edge under reset, so the depth of the pipeline does
not add. Eight cycles keep the pin low well beyond that path, so the top and every tile
are in reset together for several edges before any of them leaves it. For
``cfg_rst_n`` 4 ``cfg_clk`` cycles cover the two synchronizer flops, a late first sample
and one edge under reset. These 32 ns are many ``clk`` cycles, so the copy in the ``clk``
domain and the acknowledge synchronizer are cleared within them too.

Release of the compute reset
----------------------------

Let e be the first ``clk`` edge that samples ``rst_n`` = 1. The first synchronizer flop
samples it at e and the second at e+1. Words with ``adc_valid`` = 1 at edges up to and
including e+1 are discarded, and from edge e+2 on they are accepted. The first accepted
word is word 0 of the stream and sees zero history.

What each reset does
--------------------

A compute reset alone empties the pipeline. Every valid bit goes to 0, so words in
flight are lost and ``dec_valid`` drops, while ``dec_data`` holds its last value. S, the
wrap register, the pick index r and ``UPDATES`` go to 0, the integrators take their
reset values, every register of the register map returns to its reset value and the
controller is cleared. The histogram SRAMs keep their contents. The register port is
not reset, and no access starts while the compute domain is in reset. An access that
was issued but not completed is issued again after the reset, so it takes effect after
the reset, and every acknowledged access took effect exactly once. Configuration must
be written again after a compute reset.

A configuration reset alone clears the port registers and, through its copy in
``clk``, the ``clk`` half of the handshake. A pending access is cancelled. The compute
domain, the registers and the traffic carry on unaffected. The outcome of every access
that a reset meets is given in the Romansh-EQ interface, section "Resets at the
register port".

Both resets together leave the whole block in its reset state.


Modes
=====

The block has two modes. In ``func`` ``scan_en`` is 0 and the clocks run as above. In
``shift`` ``scan_en`` is 1 and both clock ports carry a 10 ns scan clock (100 MHz).

Scan is full scan with ``SDFH`` flops and is inserted after synthesis, so the RTL ties
``scan_out`` to 0. The chains stay within one clock domain, so no lockup latches are
needed. A tile has four chains. The top has nine ports. Chains 0 to 7 are on ``clk``,
and top chain m runs through tile chains 6m to 6m+5, where tile chain 4 * tile + j is
chain j of that tile. Chain 8 is on ``cfg_clk``.

Every clock gate, of either size, has its test enable on ``scan_en``, so all flops shift
in ``shift``. Sign-off's ``func`` mode holds ``scan_en`` at 0 by case analysis and its
``shift`` mode at 1. The flow's SDC leaves ``scan_en`` free, because OpenSTA passes no
clock through a gate whose test enable is held at 1, and shift hold on gated flops would
go unrepaired. Timing also closes with the precision flags and the group enables free,
with no case analysis on them.


Floorplan
=========

::

                      north edge: decision pins and output registers
      +------+------+------+-------+------+------+------+
      |  T8  |  T7  |  T6  |       |  T5  |  T4  |  T3  |
      +------+------+------+ spine +------+------+------+
      |  T9  | T10  | T11  |       |  T0  |  T1  |  T2  |
      +------+------+------+-------+------+------+------+
                      south edge: sample pins and input registers
      west edge: register port, resets, scan

Tile Ti is instance ``u_tile_i``. The ring runs east along the south row from T0 to T2,
up at the east end, west along the north row from T3 through the spine to T8, down at
the west end and east again from T9 to T11 and the spine. Every link is short and the
wrap register sits in the spine. The north-row tiles are mirrored about the vertical
axis, so every link leaves from the downstream side of its tile. The sample pins are
grouped by column under the two tiles they feed, and the decision pins likewise along
the north edge.

The spine holds the wrap register, the map composition and block state near its middle,
the LMS, the register file and the controller, and the four SRAMs in two facing
columns with their pins (all on the macro's left edge) turned toward the spine's centre.
Candidate sets go north to the decision select in the north strip, and only maps,
gradients and picks enter the spine.

Sizes
-----

The floorplan was sized from an estimate of 26,000 placed cells a tile, which is about
2,900 um2 of cells (about 0.11 um2 a cell). At the starting utilization of 62% it needs 2,900 / 0.62 = 4,680 um2,
a square of 68.4 um, and we take about 69 um. Six tile columns then take 414 um and the
spine about 40 um, and the die is about 475 by 150 um. Horizontally about 21 um remain
for the channels between tiles, each at most 10 um wide, and for the east and west
margins. Vertically the two rows take 138 um, leaving about 12 um for the channel
between the rows and the north and south strips.

The spine width comes from the SRAMs. A ``fakeram7_256x32`` is 8.36 by 42 um in its LEF
(``$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef``), so two facing columns of two
macros take about 17 um of width and 84 um of height. The rest of the spine, about
4,600 um2 beside the macros, holds the top's 14,000 cells (about 1,560 um2) with room
for the pin access of the macros and the routing that meets in the spine.

The routed design is smaller than that estimate. With ``FFE_TAPS`` at 10, the top of the
accepted range of 6 to 10, the signed-off tile has 22,166 cells and the routed top 20,221,
286,213 for the block. These are the tile and top of the clean build of commit 39d9a6d (record
"Release 1.1", section "Clean build"), whose tile is that of record "Top, fourth route" and reproduced the
figures of run B of record "Tile hold budgets". At the floorplan the outline holds the scan-inserted netlist at 62%. The routed
tile, with its tree and repair buffers, fills 66.1% of the core. A tile has 406 signal pins with
10 taps, about 1.4 per um of its 281 um edge.

The RTL was frozen at commit ef0bb70. The top's RTL changed twice after that. At commit
5505284 the top registers the tile gates' enable beside each gate (section "Clocking"), since
the top's sign-off had found the enable's path across the die 120.9 ps short (record "Top,
second route"). At commit 1d11875, for release 1.1, it gained the histogram hold (section
"Histogram hold"), and ``dec_data`` and the tiles' state inputs load only outside a compute
reset. The tile's RTL is unchanged since the freeze. The scan-inserted tile
netlist of that RTL (2,880 um2 at the floorplan) gives a core of 68.15 um square at 62%, so
the tile outline is 70.311 um square with its 1.08 um margins. The die that follows from it,
with the spine, channels and margins above, is 497.18 by 165.51 um.

Routing and power
-----------------

Tiles route signals on M1 to M5 and bring VDD and VSS out on M6 straps. The tile
abstract shows those straps as drawn and not as a solid M6 blockage, because the top
routes signals on M1 to M7, over the tiles on M6 and M7. A solid blockage would push
about 400 horizontal top nets through the row channel. The top carries power on M8 and
M9, fed from bump sites placed as a regular array.

Static IR drop is limited to 3% per rail, and the drops of the two levels add, so we
give 0.5% to the tile and 2.5% to the top. The sign-off command's notes
(``signoff help closing``, section "asap7, at 20,000 cells and more") give about 0.2% for
a block of its own and about 2.7% for a top at 1.6 W/mm2 when each bump is one source
point, so each bump is modelled as points spread over its pad. At sign-off the tile drops 0.45%
and the top 1.38%, an estimate with 2 mW for each SRAM (record "Top, fourth route").


Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Budget
   * - cycle
     - 903.3 ps less 27 ps uncertainty leaves 876.3 ps, and 5% OCV on the path leaves
       about 835 ps. After the flops' clock to output and setup, about 750 ps remain
       for logic and wire.
   * - cells
     - 22,166 a tile and 20,221 at the top as routed, 286,213 for the block
       (section "Sizes"). The requirements' estimate of 26,000 a tile and 14,000 at the
       top, about 326,000 in all, sized the floorplan. ``FFE_TAPS`` was set after the first
       synthesis.
   * - Vt mix
     - LVT base, SLVT at most 25% of cells, RVT where slack allows
   * - clock gating
     - at least 90% of flops behind a clock gate
   * - throughput
     - 48 symbols per cycle in continuous traffic (``FIGURE symbols_per_cycle``)
   * - idle power
     - standard-cell power at most 15% of full load, lane up with ``adc_valid`` low
   * - partial-load power
     - total power with all three groups at 4-bit at most 80% of full load, with 2 mW
       counted for each SRAM

The heaviest stage is the carry-save sum at stage 6. With 8 taps it was estimated at about
600 ps at LVT, and at 10 taps the routed tile meets it with the block at 3.13% SLVT (record
"Release 1.1", clean build). A single stage that also resolved the sum would take 776 to 922 ps
before OCV with 8 taps, which is why the sum is split over stages 5 to 7.
The link hops cross one tile and one channel, about 80 um, in one cycle from register
to register.

The three power states are measured on the final netlist with activity from the bench
runs in that state. Full load has all groups at 8 bits and adaptation on, idle has the
lane up and ``adc_valid`` low, and partial load has all three groups at 4 bits by the
manual mode.

Port budgets of the tile
------------------------

Every tile input comes from a register at the top or in the neighbouring tile, and every
tile output goes to one, so each crossing is one register-to-register path of 903.3 ps.
Less 27 ps of uncertainty that leaves 876.3 ps, or 834.6 ps of raw delay at the 5% late
derate. A register next to its pin needs about 150 ps inside the tile (clock to output,
port buffer, scan flop setup), so we give the outside 720 ps on every port that faces
the top. The top then has 720 / 1.05 = 685.7 ps raw for its register, wires and logic.

A link hop is different, because the link leaves from the sending tile's register and
crosses that tile to the far edge. Link outputs get 200 ps outside and keep 676.3 ps
inside. With the receiving tile's 720 ps input budget the two add up to 920 ps, which
covers 876.3 ps plus 43.7 ps for the channel between the tiles.

Hold is split in the same way, but most of it is given to the outside, where setup leaves
room for delay. Every input counts on 40 ps outside, from the top's registers and wires or
from the sending tile's link register. Link and scan outputs give those 40 ps to the next
tile, so a link hop meets hold between two tiles whose registers are balanced. Outputs to
the top give 20 ps only, because their paths have just the tile's 156.3 ps of setup budget
to spend on delay. Flat timing across the hierarchy checks both sides.

.. list-table::
   :header-rows: 1

   * - Port group
     - Direction
     - Outside budget (max, ps)
     - Outside minimum (ps)
     - Left inside the tile (ps)
   * - ``smp_``, ``coef_``, ``state_``, ``pick_lane``, ``rst_n``
     - input
     - 720
     - 40
     - 156.3
   * - ``link_in``
     - input
     - 720
     - 40
     - 156.3
   * - ``link_out``
     - output
     - 200
     - -40
     - 676.3
   * - ``map_``, ``cand_``, ``grad_``, ``pick_``
     - output
     - 720
     - -20
     - 156.3
   * - ``scan_``
     - both
     - 0 in the flow (shift runs at 10 ns with 5 ns budgets in the ``shift`` mode)
     - 40 in, -40 out
     - whole cycle

The budgets count from the mean clock arrival at the tile's registers, as the sign-off
timing does. The top's constraints hold the other side of each split.


References
==========

T. Sato and Y. Kunitake, "Canary: A Variation Resilient FF to Eliminate Design Margin
for Energy Reduction", sections 4.3 and 4.4.
