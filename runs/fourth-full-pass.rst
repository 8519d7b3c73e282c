Fourth full pass: sign-off from an empty build folder
=====================================================

The third pass (whole sign-off run ``signoff-5`` on ``route-4``) left two
items open: the slew of one high-fanout net in ``u_bank0`` and 8 M9
minimum-area markers, whose cause commit ``cfbd1c1`` had removed without a
rebuild. This pass fixes the slew at its cause, makes the change stage keep
the wires whenever threshold-flavour swaps are enough, and rebuilds the
macro with ``make signoff`` in a clean clone into an empty build folder
(runs ``synth-5`` to ``route-5``, change stage ``eco-5``, whole sign-off run
``signoff-6``). Every check of ``signoff-6`` passed. The only two items it
failed were the pending rows of the two open items, which had nothing left
to cover, so the pending list is now empty.

High-fanout slew
----------------

In ``route-4`` all 49 pins over the 0.32 ns slew limit at SS sat on two
nets, the load enables of two wide registers (``write_data_q`` of
``u_bank0`` and ``query_q`` of the lanes). Each bit of an enabled register
is a NOR2 and an AO21 in front of its flop, so a 256-bit register puts 512
pins on its enable. The flow's repair had split the enable into a buffer
tree with no fanout limit, and one ``BUFx24`` at (220.1, 54.8) um drove 152
pins that sit 13 um north of it. Its output slew was 52 ps and the slew at
the far pins 326 ps, 108 ps of wire delay on 15 fF of wire:

.. code-block:: text

   152  129.7350   52.0804   64.8925  429.9771 v u_bank0/place28202/Y (BUFx24_ASAP7_75t_L)
                  325.6291  107.5702  537.5473 v u_bank0/_2219_/A2 (AO21x2_ASAP7_75t_L)

The flow's estimate after global routing kept the net under its target of
288 ps (the library limit less the 10% slew margin), so repair never saw it.
A slew read of every net of 16 loads or more on the routed database of
``route-4`` at SS showed that the nets over 290 ps all had 99 to 152 loads,
and that no net of 64 loads or fewer went over 253 ps.

The implementation flow now caps every net at 64 loads
(``set_max_fanout`` in ``constraints/sac_common.sdc``, read only when the
flow's settings mark the implementation flow). Global placement's repair
found 158 fanout violations and split them into buffers among their loads.
The final database of ``route-5`` has no net over 64 loads (69 in
``route-4``), and the worst slew is 0.263 ns at SS:

.. code-block:: text

   electrical | slew/func/SS | pass | 0 pins over; worst place35668/A 0.2626 ns (at most 0.32)
   electrical | slew/func/FF | pass | 0 pins over; worst place35668/A 0.2467 ns (at most 0.32)

Sign-off holds the library's slew and capacitance limits only. Its note
"neither Liberty nor the SDC limits fanout" stands, because the fanout limit
is a setting of the implementation, not a limit of the specification.

Change stage
------------

Global routing of this pass ended at -3.73 ps, and the change stage found
-20.82 ps at SS after extracting the detailed route. Its setup repair used
every move, and a single resized or added cell sends the stage into routing
every signal net again (about an hour). The stage now runs ``repair_timing``
with threshold-flavour swaps alone first (``-sequence vt_swap``) and gives
only what they leave to the full repair. In ``eco-5`` the swaps closed the
setup, so the 74 swaps were applied to the routed database in a session of
its own and every wire stayed:

.. code-block:: text

   ECO before: corner slow setup WNS -20.82 ps, hold WNS 22.58 ps
   [INFO RSZ-0051] Resized 74 instances: 0 up, 0 up match, 0 down, 74 VT
   ECO: setup below 0 ps after flavour swaps: 0
   ECO estimate: corner slow setup WNS 0.04 ps, hold WNS 22.58 ps
   ECO: 74 flavour swaps, no wire changes; applied to 5_3_fillcell.odb in a new session

The stage's estimate and ``signoff-6`` agree: +0.04 ps against +0.036 ps of
setup slack at SS. That margin is nothing to spare. The repair stops at zero
slack (``SAC_ECO_SETUP_MARGIN`` is 0), and a setup margin in the change
stage was not tried. The path that edits and reroutes every net has still
not run to its end in this project.

DRC and the power grid
----------------------

Commit ``cfbd1c1`` keeps every M8-M9 cut that the mesh step adds inside an
M9 strap. The deck found no judged marker in ``signoff-6`` (76 of the 378
windows, as in every run), against 8 M9.A.1 markers in ``signoff-5``. The
static drop is unchanged, 2.11% on VDD and 2.33% on VSS at ``u_ibuf``.

The run
-------

The clone was made at commit ``1e69092``, and ``make signoff NUM_CORES=8``
ran in it into an empty build folder. While detailed routing ran, the clone
was moved to commit ``1ee23bb`` (the change stage above, the CI settings and
the views' run names), so the change stage ran with the new script, whose
input hash the stage computes when it starts. The earlier stages' inputs and
command lines are the same at both commits. The make took 138 minutes:

.. table:: Stage times of the run (minutes, 8 threads)

   ============================  =======
   Stage                         Minutes
   ============================  =======
   synthesis                     4.1
   floorplan with repair         3.5
   global placement              9.1
   resizing, detailed placement  10.9
   clock tree                    9.0
   global route with repair      18.2
   detailed route                53.1
   change stage                  2.6
   last stage and GDS            4.0
   whole sign-off run            18
   routed checks                 4.5
   ============================  =======

Detailed routing peaked at 32.2 GB and ended with 0 violations.

.. table:: Before and after (route-4 with signoff-5, route-5 with signoff-6)

   ================================  ==================  ==================
   Figure                            signoff-5           signoff-6
   ================================  ==================  ==================
   Verdict                           FAIL (drc, open     FAIL only on the two
                                     electrical)         spent pending rows
   Slew over 0.32 ns, SS             49 pins, 0.334 ns   0 pins, 0.263 ns
   DRC markers judged                8 (M9.A.1)          0
   Setup slack, func SS              +5.0 ps             +0.036 ps
   Hold slack, worst (FF)            +5.5 ps             +4.4 ps
   Setup slack, shift SS             +526 ps             +514 ps
   clk_core insertion SS, TT, FF     271, 202, 162 ps    271, 201, 162 ps
   Clock skew                        80.8 ps             53.5 ps
   Port register skew, SS            41.5 ps             13.9 ps
   Placed cells                      104,359             104,544
   Cell area                         12,711 um2          12,726 um2
   Utilization (routed)              53.98%              54.02%
   Hold buffers (tree, global route) 674                 699 (654, 45)
   Routed wire                       569,329 um          569,231 um
   Vias                              1,055,570           1,056,394
   Power on the workload (TT)        47.1 mW             47.2 mW
   IR drop VDD, VSS                  2.11%, 2.33%        2.11%, 2.33%
   SLVT share                        3.87%               3.96%
   ================================  ==================  ==================

Die and core are unchanged, 265.14 by 132.57 um (35,150 um2) and 260.82 by
128.25 um. The routed checks passed: slices (3,556 registers in 17 groups),
SLVT share, utilization within 53.5 to 54.5%, softmax bound (11 cycles on
all 384 rows), four-state run and the scan flush of the final netlist (9
chains, 7,954 flops).

What was not done or not checked
--------------------------------

- Hold buffers: 699, of which the scan inputs take a share that a
  leaf-by-leaf restitch of the chains would save (about 250, estimated in
  the third pass, not run).
- The change stage's path that reroutes every net after a cell is added or
  resized did not run in this pass.
- The DRC deck judged 76 of the 378 windows; the others were not drawn.
- Setup at SS closes with 0.036 ps to spare, so any later change to the
  flow needs its own sign-off run.
- The build folder of this pass, with its databases, views and layout
  pictures, was lost with its machine before the views were committed, so
  the fifth pass rebuilds the macro from an empty build folder.
