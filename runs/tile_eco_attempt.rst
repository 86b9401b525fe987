Tile hold ECO, first attempt (failed)
=====================================

A whole sign-off run of the routed tile (record "Tile clock tree, routing and views", commit
44fc64b) missed hold by 14.9 ps at FF on 84 port registers and setup by 3.4 ps at SS on 6 endpoints.
We tried to close both by an ECO on that run's ``6_final.odb``, with a script that was never
committed: fillers out, incremental global route, hold and setup repair with sign-off's parasitics
per corner, legalization with the unchanged cells locked, the touched nets' wires destroyed,
detailed route. It ran at 8 threads and did not finish::

    [INFO DRT-0199]   Number of violations = 250.
    [ERROR DRT-1231] Pin u_window.arriving\[110\]$_DFF_P_/D does not have access point

The net of that pin was not one of the 93 rerouted nets, a known trap of the router (sign-off
command's notes, ``signoff help closing``, section "asap7, at 20,000 cells and more"). Detailed
routing of the ECO took 9.6 and 7.5 minutes for its first two passes.

The more important finding came from the repair itself. Read with sign-off's parasitics, the
flow's timer gave:

=========================  ==========  ===========
                           setup, SS   hold, worst
=========================  ==========  ===========
``6_final`` as read        +2.4 ps     -19.4 ps
after ECO repair (placed)  +5.2 ps     -15.7 ps
=========================  ==========  ===========

Hold repair stopped with RSZ-0064 on 234 endpoints under its 6 ps margin. The registers that miss
hold have only 20 to 54 ps of setup slack (``low_sample[68]`` misses hold by 19.4 ps with 53.9 ps
of setup slack), and a buffer costs about 30 ps at SS for about 12 ps at FF. A trial that put a
BUFx2 at D of the 13 endpoints with more than 35 ps of setup slack took setup to -11.5 ps and hold
only to -11.9 ps, so it was taken out again. Buffering cannot close these paths.

The cause is on the clock side. These are port registers whose clock arrives after the mean at
FF, against an input minimum of 0, and the ``group_gate`` branches arrive about 20 ps late at FF.
The next attempt (record "Tile hold budgets") moved most of the hold budget outside the tile
instead. The ECO script of this attempt read sign-off's parasitics from a scratch folder and has
no retry for DRT-1231, so it was not kept in the flow. No database, GDS or sign-off figures came
out of this run.
