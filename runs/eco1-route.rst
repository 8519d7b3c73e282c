ECO 1, detailed routing
=======================

This record follows ``runs/eco1-first.rst``. The ECO stage is now two
stages that make saves and reruns on their own:

.. table:: The two stages of the ECO

   ==========================  ================================  ============================================
   Stage                       Script                            Result
   ==========================  ================================  ============================================
   change (``eco1-change``)    ``eco/flow/eco1_change.tcl``      ``6_0_eco1.odb`` and ``6_0_eco1_state.tcl``
   route (``eco1-stage``)      ``eco/flow/eco1_route.tcl``       ``6_1_fill.odb`` of the ``eco1`` variant
   ==========================  ================================  ============================================

The change stage ends with the incremental global route and the wires of
the changed nets destroyed. Its state file carries what the route stage
needs of the release (masters, places and status of the release cells, the
fillers) and the counts for the report. A failure in detailed routing now
repeats only the route stage. The change stage of run ``eco1-3`` took
about 10 minutes and gave the same figures as ``eco1-1`` (1,763 cells
added, 653 removed, 2,704 nets to route, chains 1,015, 1,015, 1,016 and
1,015).

What the router rips up
-----------------------

In ``eco1-1`` and ``eco1-2`` the first iteration of ``detailed_route``
advanced 10% in about two minutes and grew to 30 GB, as in the release's
full route (``route-7``: 26.6 minutes for iteration 0, then about as long
for each of iterations 1 and 2). To see which nets the router changes, a
window of 30 by 20 um was cut out of the final database of ``route-7``
(6,479 cells, 2,852 nets inside it, every net that left the window
removed), the wires of 40 of its nets were destroyed, and the window was
routed in several ways. The DEF of each result was compared with the DEF
before the route, net by net.

.. table:: Routing 40 destroyed nets in a window of route-7 (4 threads)

   ===================================================  ========  ==========  =================
   Router                                               Time (s)  Rerouted    Other nets changed
   ===================================================  ========  ==========  =================
   ``detailed_route``, its own schedule                 178       40          0
   the same, every other net do-not-touch               174       40          0
   first pass only, rip-up mode 2                       52        0           0
   first pass only, rip-up mode 4                       123       40          0
   first pass in mode 4, then repair passes in mode 0   91        40          9
   ===================================================  ========  ==========  =================

The router keeps every wire that it did not have to route. Its own
schedule spends most of its time in the first three iterations, which each
sweep the whole die (57, 45 and 5 s in the window, 17, 2 and 3
violations), so on the whole database they would take about an hour and a
half. The route stage therefore runs the router one pass at a time
(``detailed_route -single_step_dr``): a first pass in mode 4, which routes
only the nets without wires, then repair passes in mode 0, which work only
around a violation and rip up the nets there, release nets included, until
no violation is left. The first pass still sweeps the whole die.

DRT-1231
--------

The record of ``eco1-1`` took the blocked pin for a pin of a net whose
wires the stage had destroyed. That was wrong. In the changed database of
``eco1-3`` the pin ``u_lanes/g_group[3].u_group_sum.sum[15]$_DFF_P_/SE``
and every other pin of that flop are on release nets that kept their wires
(``net35732``, the scan enable of 62 flops), and no new cell stands within
1 um of it. Run ``eco1-3``, with the incremental first pass, stopped on the
same pin 4 minutes into that pass:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:02:12, memory = 13914.76 (MB).
   [ERROR DRT-1231] Pin u_lanes/g_group\[3\].u_group_sum.sum\[15\]$_DFF_P_/SE does not have access point

``pin_access`` on the changed database gives that pin one preferred
access point, on M1 at (139.653, 106.425) um, and finds no pin without
one. A window of 30 by 70 um around the flop's nets, cut out of the
changed database, stops on the same pin within a minute. There the
following were tried:

.. table:: The blocked pin in a window of the changed database (first pass in mode 4)

   =================================================  =============================
   Before routing                                     Result
   =================================================  =============================
   nothing                                            DRT-1231 on the same pin
   the SE net's wire type set to FIXED                DRT-1231 on the same pin
   every routed net's wire type set to FIXED          DRT-1231 on the same pin
   the SE net's wire destroyed                        routed, 31 violations for the repair passes
   =================================================  =============================

The release wire of ``net35732`` reaches this pin only on the pin's own M2
shape, without a via down to the access point on M1, and it is cut at
x = 139.650 um:

.. code-block:: text

   NEW M2 ( 139545 106425 ) ( 139650 * 0 )
   NEW M2 ( 139650 106425 ) ( 139653 * 0 )

The global-route cells are 0.57 um wide and the first pass cuts the die
into workers of 7 cells (3.99 um) from the origin, so 139.650 um is a
worker's edge, 3 nm short of the access point. The worker west of the edge
holds a piece of the net that touches the pin but not the pin's access
point, and the router stops there. The same window cut out of the
release's own routed databases (``5_2_route.odb`` straight from the
router, and ``6_final.odb``, with and without fillers) stops on the same
pin, so the router cannot take up its own routing there, whatever the ECO
changed. A first pass with another worker offset, which would move the
edges, crashed the router (an assertion in its boundary map).

Run ``eco1-4`` destroyed ``net35732``'s wire after the first stop, passed
that pin, and stopped again at 90% of its first pass on a pin of the
east bank, ``u_bank1/read_data[13]$_DFFE_PP_/SI``, after 45 minutes. Its
first pass had counted 12,179 violations by then. It was stopped, because
each such stop costs a whole first pass.

Run ``eco1-5`` cleared, before routing, every kept wire that touched a
pin on the far side of a worker's edge from the pin's access point, when
the access point lay within 10 nm of that edge. That took 1,338 nets (27 of
them clock leaves) and passed ``sum[15]``, but stopped again on the SI pin
of ``u_bank1/read_data[13]`` at 90% of its first pass, after 16,077
violations had been counted. There the release wire of ``u_bank1/_0136_``
reaches the SI pin's M2 shape east of the worker edge at x = 227.430 um,
while the pin's access point lies 81 nm west of it:

.. code-block:: text

   EXP: SI bbox 227315 84346 227444 84447 net u_bank1/_0136_
   EXP: SI ap 495 117 M2
   EXP: shape M2 227421 84357 227430 84357
   EXP: shape M2 227430 84357 227493 84357

Both blocked pins have M2 shapes (the D, SI and SE pins of the scan flops
have them), and both nets reach them on the side of a worker edge without
the access point. The route stage now clears the wire of every kept net
that does so at a pin with M2 shapes, whatever the distance. On a window
of the changed database around each blocked pin this rule took 32 of
9,316 nets (``net35732`` among them; 13 SE, 8 SI, 6 D, 3 B and 2 A pins) and
23 of 539 nets (``u_bank1/_0136_`` among them), and both windows then
routed through their first pass (138 and 36 violations for the repair
passes). The rule with the 10 nm limit took 99 nets on the first window and
the rule without the M2 condition 710. The retry after DRT-1231, on the
pin's own net, stays as a fallback. Run ``eco1-6`` uses this rule.

Run eco1-6
----------

Run ``eco1-6`` (8 threads) cleared 610 kept wires by that rule before
routing (228 at SI, 200 at SE, 131 at D pins), so 3,314 of the 104,764
signal nets (3.2%) were to be routed, against the ECO's limit of 5,238
(5%). No clock net was among them. Its first pass ran through without
DRT-1231 in 22.5 minutes at up to 33 GB, after two pin-access runs of
about 11 minutes each (the stage's own, then the router's):

.. code-block:: text

   ECO: 610 kept wires cleared at the edges of workers of 3.99 um
   [INFO DRT-0199]   Number of violations = 18529.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   2978    156   2710     35   1349     34    138      0     42      0      2
   eolKeepOut           0   2163      0   1516      0   1515      0    227      0     35      0      3
   Total wire length = 601827 um.
   ECO: routing round 1, pass 0, 18529 violations

The first pass added about 32,600 um of wire to the release's 569,231 um
and left 18,529 violations, most of them shorts and end-of-line keep-outs
of the new routes against kept wires on M2 to M4. The first repair pass
(mode 0) took about 5 minutes for each tenth of the die and had brought
the count to 14,867 at 60% when the run was stopped, so that the work
could be committed. The repair passes rip up the release nets at each
violation too, so the nets rerouted in the end, the violations left, the
antenna repair and the ECO's timing are not known yet.

Repair schedule
---------------

At the first repair pass's pace in ``eco1-6`` the repair would have taken
hours, so three schedules were tried on the window of the changed database
around ``sum[15]`` (9,330 nets, 44 without wires after the edge rule,
first pass 138 violations). Each result's DEF was compared with the DEF
before the route, net by net.

.. table:: Repair after the first pass on a window of the changed database

   ============================================  =======  ========  ===============  ==================
   Schedule                                      Threads  Time (s)  Violations left  Kept nets changed
   ============================================  =======  ========  ===============  ==================
   mode 4, then repair passes in mode 0          4        1,317     0                90
   mode 4, two passes in mode 1, then mode 0     4        1,245     0                5,585
   ``detailed_route``, its own schedule          3        809       0                6
   ============================================  =======  ========  ===============  ==================

The first repair pass in mode 0 took 13.5 minutes and grew to 14.5 GB on
the window alone, against about a minute for each pass after it. Rip-up
mode 1 rerouted most nets of each worker. The router's own schedule gave
138, 19 and 17 violations after its first three iterations, 2 after its
guide-tile passes and none after its last, and changed only 6 kept nets.
A restart of the pass-by-pass router on the saved first-pass database,
which would have saved the first pass on a rerun, crashed the router on
its first step (an assertion in ``initDR_mergeBoundaryPin``), so that path
was dropped. The route stage now calls ``detailed_route`` with the
release's arguments (``-or_seed 7``) after the edge rule, and keeps the
retry after DRT-1231. Run ``eco1-7`` uses it.

Run eco1-7
----------

Run ``eco1-7`` (8 threads, the router's own schedule) repeated
``eco1-6``'s first pass exactly (18,529 violations), then came down quickly
and stalled:

.. table:: Violations after each iteration of run eco1-7

   =========  ==========  =============
   Iteration  Violations  Time (min)
   =========  ==========  =============
   0          18,529      24.8
   1          5,759       26.0
   2          4,716       9.5
   3          2,676       21.1
   4          2,214       14.8
   5          1,997       14.6
   6          1,865       13.9
   7          1,855       13.8
   =========  ==========  =============

From iteration 4 on, the router used under two of its eight threads (23
minutes of processor time in 14), so a few workers held all the work.
The run was stopped in iteration 8. The violations of iteration 7 were
still shorts and end-of-line keep-outs on M2 to M4 (349 and 249 on M2).

A session on the change stage's database counted, in tiles of 10 um, the
new cells, their pins, all pins and the nets without wires whose pins
span the tile. The new cells lay in a pile in the south centre, between
x = 80 and 110 um and y = 20 and 50 um:

.. table:: The busiest tiles of the changed database (10 um tiles)

   ========  =========  ========  ========  ===================
   Tile      New cells  New pins  All pins  Nets to route there
   ========  =========  ========  ========  ===================
   (8, 3)    292        1,125     2,597     878
   (9, 3)    245        936       2,680     868
   (9, 2)    174        679       2,418     597
   (8, 2)    134        534       1,790     560
   ========  =========  ========  ========  ===================

The release's busiest tile holds 2,143 pins, and 99% of its tiles hold at
most 2,014. The change stage placed each new cell at the mean of its
nets' other pins, and the counters' 128 flops, their adders and the read
multiplexer all pull toward the result and configuration registers, so
legalization filled every free site around that point (up to 14.9 um from
a cell's place). The router then had to fit about 40% more pins into
tiles whose tracks the kept wires already used.

Spreading the new cells
-----------------------

The change stage now spreads the new cells before legalization. The
rows are cut into 5 um tiles, each tile takes new cells up to a share of
its free row area (row area less the release cells standing in it), and
a cell that finds no room moves to the nearest tile that has it. Three
shares were tried with the change stage alone (4 threads):

.. table:: Share of the free rows given to new cells

   =====  ===============  ============  ===========  ==================  ===================
   Share  Cells moved      Busiest tile  Tiles over   Setup estimate, SS  Release endpoints
                           (pins)        2,014 pins   (ps)                newly negative
   =====  ===============  ============  ===========  ==================  ===================
   none   0                2,680         not counted  -4.17               1
   30%    849              2,478         14           -7.00               3
   15%    1,083            2,257         13           -4.17               3
   10%    1,237            2,180         8            -4.30               1
   =====  ===============  ============  ===========  ==================  ===================

A tenth keeps the busiest tile within 2% of the release's own and leaves
the setup estimate where it was. The estimates come from the change
stage's placement parasitics on the new nets (the release read -1.87 ps
there against +5.76 ps at sign-off). The nets that cross the hot tiles
barely fell (682 in tile (8, 3) against 878), because the spread cells'
nets still meet at the same registers. Run ``eco1-8`` routes this
change.

Run eco1-8
----------

Run ``eco1-8`` (8 threads) ran the change stage with the spread (1,237 new
cells moved to other tiles, the farthest legalized 4.24 um from its place,
2,706 nets to route, setup estimate -4.30 ps at SS), cleared 609 kept wires
at worker edges and routed with the router's own schedule:

.. table:: Runs eco1-7 and eco1-8, violations after each iteration

   =========  ========  ========
   Iteration  eco1-7    eco1-8
   =========  ========  ========
   0          18,529    16,161
   1          5,759     2,798
   2          4,716     stopped
   =========  ========  ========

The spread cost about 17,800 um of wire (619,629 against 601,827 um after
the first pass) and halved the violations after the first repair
iteration, most of them now shorts and end-of-line keep-outs on M2 and M3.
Iteration 2 then stopped with DRT-1231 on a pin whose net had kept its
wire:

.. code-block:: text

   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_layernorm/gain_product_q\[3\]\[17\]$_DFF_P_/D does not have access point
   ECO: DRT-1231 on u_layernorm/gain_product_q\[3\]\[17\]$_DFF_P_/D, the wire of u_layernorm/_00298_ destroyed

The rule that clears kept wires at worker edges looks only at the edges of
the first iteration's workers. The router's iterations 1 and 2 shift their
workers by 2 and 5 global-route cells, so their edges cross other pins,
and the same fault can stop them. The retry destroyed that net's wire and
began the whole route again (pin access and the first iteration), and was
stopped at landing in its first iteration. The rule must cover the edges
of every iteration that sweeps the whole die. A session on ``eco1-8``'s
changed database ran the rule on the grids shifted by 0, 2 and 5 cells:
it took 609, 550 and 455 wires, 1,221 nets in all, and the grid shifted by
5 cells took ``u_layernorm/_00298_`` at that D pin. With the 2,706 changed
nets that makes 3,927 nets to route (3.7%), under the limit of 5,238. The
route stage now clears the wires of all three grids; it has not yet run.

Rebuild on a new machine and change stage eco1-9
------------------------------------------------

The build folder was empty on a new machine, so release 1.0 was rebuilt
with ``make final NUM_CORES=8`` (runs ``synth-8`` to ``route-8`` and the
change stage ``eco-8``). It gave the same 45 hold buffers at global route
and the same 86 flavour swaps as ``eco-6``, 0 routing violations, and
``make views`` wrote a LEF and two Liberty models byte for byte equal to
the committed ones. The whole sign-off run ``signoff-10`` of ``signoff/sac.toml`` on that
build (``-j 8``, 47 minutes) gave ``SIGNOFF PASS sac: 30 passed; not
applicable: frozen, antenna, levels, faults``, the lock and the rebuilt
views among them. The stages took longer than on the previous machine.

.. table:: Stage times of the rebuild (minutes, 8 threads)

   ============================  =============  =================
   Stage                         ``route-8``    ``route-6``
   ============================  =============  =================
   synthesis                     8.2            7.3
   global placement              15.3           17.0
   resizing, detailed placement  23.0           17.0
   clock tree                    22.3           12.1
   global route with repair      47.1           26.2
   detailed route                134.2          105.6
   ============================  =============  =================

A CI rehearsal ran beside the clock tree and global route, which accounts
for part of their time. The change stage of run ``eco1-9`` (8.3 minutes)
gave the figures of ``eco1-8``: 1,765 cells added (1,512 gates and 128
flops of the cones, 105 load, 8 clock, 8 scan-enable and 4 hold buffers),
653 release gates removed, 2,706 nets to route, setup estimate -4.30 ps at
SS and hold +6.97 ps at FF, one release endpoint newly negative
(``u_layernorm/gain_product_q[4][18]``, -0.70 ps from +2.16 ps).

The frozen group of a copy of ``signoff/sac_eco1.toml`` whose layout is the
change stage's database failed on two items:

.. code-block:: text

   fail placement: 653 changes: u_config._7949_ (removed), u_config._7950_ (removed), ... and 648 more
   fail clock_tree: 136 changes: eco1_clkbuf_0 (added), eco1_clkbuf_1 (added), ... and 131 more

The removed fillers were not reported, and the group gave
``nets_rerouted=1616`` for that database (kept nets whose wires were
destroyed). ``make eco1-frozen-except`` now writes the 653 removed gates
and two patterns for the 8 clock buffers and 128 flops into
``signoff/sac_eco1_except.toml``, which the configuration includes. With
it the same group passed 7 of 7 items. The route stage was not started
on this build, because the rebuild took about four and a half hours and
the route's first iterations take about half an hour each.

Route stage eco1-10 and the ECO's sign-off run signoff-12
---------------------------------------------------------

The build folder was empty again on another machine. ``make final
NUM_CORES=8`` rebuilt release 1.0 in 2 h 24 min (runs ``synth-9`` to
``route-9`` and ``eco-9``), with the same 86 flavour swaps and 0 routing
violations; the detailed route took 69 minutes. The change stage of run
``eco1-10`` gave the figures of ``eco1-9``, and ``make eco1-frozen-except``
found the committed exception list up to date. The route stage then ran
to its end for the first time:

.. code-block:: text

   ECO: 1221 kept wires cleared at worker edges
   ECO: nets rerouted: 3927 of 104764 signal nets (3.75%)
   ECO: detailed route violations: 0, antenna violations 0 before repair and 0 after
   ECO: run time: change 3 min 56 s, routing 48 min 30 s

No DRT-1231 came, so the retry did not run. The first sign-off run of
``signoff/sac_eco1.toml`` on it (``signoff-11``) ran beside a run of the
release's configuration and was stopped by the kernel's out-of-memory
killer after 17 minutes. The whole run ``signoff-12`` then ran alone
(``-j 12 --record``, 23 minutes):

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.051813 ns (at least 0), u_config/trigger_count_q[2][2]$_SDFFCE_PN0P_/QN to u_config/trigger_count_q[2][23]$_SDFFCE_PN0P_/D; 37 of 17081 endpoints miss, by 0.5326 ns in all
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 73.793 ps (at most 60), u_config/trigger_count_q[1][6]$_SDFFCE_PN0P_/CLK; 9 of 8082 pins over
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 32 pins over; worst u_config/eco1__10862_/A 0.3694 ns (at most 0.32), ...
   SIGNOFF FAIL sac_eco1 (not signed off): 26 passed; failed: slack, clocks, record; open: electrical; not applicable: antenna, rebuilt, levels, faults

The shift mode failed the same slew items with the same pins. Record
failed only on its pending row, which had nothing left to cover once the
run wrote the ECO's figures into ``runs/signoff.csv``. Frozen, goals,
equivalence, the RTL proof, gate-level simulation, power, static IR drop,
routing, DRC and LVS passed.

.. table:: Release 1.0 and ECO 1 (sign-off runs signoff-9 and signoff-12)

   ==========================  ================  ================
   Figure                      ``route-7``       ``eco1-10``
   ==========================  ================  ================
   setup WNS at SS (ps)        +5.76             -51.81
   hold WNS at FF (ps)         +4.40             +2.46
   clock slew at TT (ps)       not read          73.8
   wire length (um)            569,231           618,746
   power (mW)                  47.2              47.6
   static IR drop              not read          2.34%
   utilization                 54.02%            54.44%
   cells added, removed        none              1,765, 653
   nets rerouted (goal 5,238)  none              5,195
   ==========================  ================  ================

The release column comes from ``runs/signoff.csv`` (run ``signoff-9``)
and the release records. Runs ``route-7`` to ``route-9`` are the same
build, and ``route-9`` was not signed off again here.

All three misses sit in the new logic, and all three follow from long
nets. The picture shows the added cells (yellow) spread in piles over
about 110 by 80 um south-west of the die's centre. Each new clock buffer
(``BUFx8``) drives 16 flops spread over several tiles, and the new gates
and the ``SDFHx1`` flops drive nets across tiles with no electrical
repair. The worst setup path is the carry of counter 2 through nine
cells (``OR``, ``NOR``, ``AO`` and ``OA`` gates and two buffers) with up
to 22 fF on its nets. The change
stage had estimated this path at -4.30 ps from global-route parasitics.
Sign-off counts 5,195 rerouted nets, near the goal of 5,238, against the
3,927 whose wires the stage cleared. The other 1,268 are most likely nets
whose wires the router moved to make room. Wire length grew
by 8.7%, far more than 1,765 small cells need.

.. image:: pictures/eco1-10-small.png
   :width: 600

The misses are listed in ``signoff/pending`` with these figures. The
ECO's routed checks (``make eco1-routed-checks``) passed: slices, SLVT
share 3.95%, utilization 54.44%, softmax bound, four-state run, and the
scan flush of 9 chains and 8,082 flops. The run ``signoff-13`` (``--only slack,clocks,electrical,record``) on the
same database, with the rows in place, gave OPEN on slack, clocks and
electrical and passed record (4 of 4 items), so a whole run of this build
would end with SIGNOFF OPEN, the 26 other checks of ``signoff-12`` being
unchanged. That whole run was not made.

Not yet run
-----------

A repair of the three misses on the routed database, the ECO's views with
``[[rebuilt]]`` and their read-back, the endpoint comparison with the
release (``make eco1-timing-compare``), and the release run of the ECO.
The release's own sign-off run was started beside ``signoff-11`` and
stopped with it. It ran again alone as ``signoff-14`` (``-j 6``, 32
minutes) and gave ``SIGNOFF PASS sac: 30 passed``, and ``make
routed-checks`` passed on ``route-9``. ``make signoff`` as a whole, one
command, was not run on this build.
