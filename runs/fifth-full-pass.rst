Fifth full pass: the release build
==================================

The build folder of the fourth pass was lost with its machine, so the
macro was built again with ``make signoff NUM_CORES=8`` in a clean clone
into an empty build folder, on a new machine of the same kind. The clone
was made at commit ``a65c766`` and moved to commit ``1389993`` during
synthesis. That commit changes the change stage only, whose input hash is
taken when the stage starts, so every stage ran with the scripts of
``1389993`` (runs ``synth-6`` to ``route-6``, change stage ``eco-6``, whole
sign-off run ``signoff-7``). ``signoff-7`` gave SIGNOFF PASS, and the project's routed checks passed.

The same result
---------------

Every stage up to detailed routing gave the figures of the fourth pass
exactly: 16,367 um2 after synthesis, a setup TNS of -0.94 ps after
placement, 654 hold buffers in the tree stage, and -3.73 ps WNS, -17.03 ps
TNS, 45 hold buffers and 718,070 um of wire after global routing. The
change stage found the same -20.82 ps at SS on the extracted detailed
route. So the flow repeated exactly at 8 threads on the new machine, as far as these figures show.

Setup margin in the change stage
--------------------------------

``eco-5`` stopped its repair at zero slack and left 0.036 ps at sign-off,
so any later change to the flow would have needed a repair of its own. The
change stage now aims 5 ps above zero, and it keeps the threshold-flavour
swaps alone when they reach zero slack without the full margin, because
any other move routes every signal net again. In ``eco-6`` the swaps reached
the margin:

.. code-block:: text

   ECO before: corner slow setup WNS -20.82 ps, hold WNS 22.58 ps
   ECO before: corner fast setup WNS 276.65 ps, hold WNS 4.40 ps
   ECO: setup below 5 ps: 1, hold below 0 ps: 0
   [INFO RSZ-0051] Resized 86 instances: 0 up, 0 up match, 0 down, 86 VT
   ECO: setup below 0 ps after flavour swaps: 0
   ECO estimate: corner slow setup WNS 5.76 ps, hold WNS 22.58 ps
   ECO: 86 flavour swaps, no wire changes; applied to 5_3_fillcell.odb in a new session

The sign-off run
----------------

.. code-block:: text

   PASS  slack        36 of 36 items passed, 588 s
   PASS  electrical   13 of 13 items passed, 582 s
   PASS  ir           2 of 2 items passed, 1928 s
   PASS  drc          3 of 3 items passed, 2083 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sac: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone has no locked limits beside it, so ``signoff-7`` did not compare
them, and no view was committed yet, so it judged no rebuilt view. The
release run ``signoff-8`` (``signoff run signoff/sac.toml --release`` at
commit ``f13c545``, on the same build) compared both and gave SIGNOFF PASS:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   SIGNOFF PASS sac: 30 passed; not applicable: frozen, antenna, levels, faults

.. table:: Before and after (route-5 with signoff-6, route-6 with signoff-7)

   ================================  ==================  ==================
   Figure                            signoff-6           signoff-7
   ================================  ==================  ==================
   Verdict                           FAIL (two spent     PASS
                                     pending rows)
   Setup slack, func SS              +0.036 ps           +5.8 ps
   Setup slack, func TT, FF          +217, +265 ps       +217, +265 ps
   Setup slack, shift SS             +514 ps             +514 ps
   Hold slack, FF, TT, SS            +4.4, +12.2, +16.4  +4.4, +12.2, +16.4
   Flavour swaps in the change       74                  86
   SLVT share                        3.96%               3.97%
   Slew, worst at SS                 0.263 ns            0.263 ns
   Power on the workload (TT)        47.2 mW             47.2 mW
   IR drop VDD, VSS                  2.11%, 2.33%        2.11%, 2.33%
   ================================  ==================  ==================

Every other figure of ``signoff-6`` came out the same: die 265.14 by 132.57
um (35,150 um2), core 260.82 by 128.25 um, utilization 54.02%, 104,544
placed cells, 12,726 um2 of cells, 699 hold buffers (654 in the tree stage,
45 in global routing), clk_core insertion 271, 201 and 162 ps at SS, TT and
FF, clock skew 53.5 ps, port register skew 13.9 ps, 569,231 um of wire,
1,056,394 vias, no overflow, 0 router violations, 0 DRC markers judged and
no antenna rule in the kit. The routed checks passed: slices (3,556
registers in 17 groups), SLVT share, utilization within 53.5 to 54.5%,
softmax bound, four-state run and the scan flush of the final netlist (9
chains, 7,954 flops).

.. table:: Stage times of the run (minutes, 8 threads)

   ============================  =======
   Stage                         Minutes
   ============================  =======
   synthesis                     7.3
   floorplan with repair         6.3
   global placement              17.0
   resizing, detailed placement  17.0
   clock tree                    12.1
   global route with repair      26.2
   detailed route and fill       105.6
   change stage                  6.5
   last stage and GDS            9
   views                         25
   whole sign-off run            37
   ============================  =======

The new machine was slower than the last one in every stage, and CI ran on
it during synthesis, placement and the sign-off run. Detailed routing took
105 minutes against 53 and peaked at 32.7 GB.

.. image:: pictures/route-6-small.png
   :width: 600

.. image:: pictures/route-6-wires-small.png
   :width: 600

What was not done or not checked
--------------------------------

- ``make views-check`` did not run on the views of ``route-6``. Its last
  run is ``readback-4`` on ``route-4`` (record ``views-readback``).
- ``runs/signoff.csv`` still holds the figures of ``signoff-5``. The record
  check passed against it, and a run with ``--record`` was not made.
- Hold buffers, the change stage's full reroute, the DRC windows and the
  CI time are as in the fourth pass (record ``fourth-full-pass``).

