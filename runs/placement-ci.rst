Placement from a clean checkout
===============================

Run ``place-4``: ``.ci/run`` on a clean clone of commit ``469550e`` with an
empty HOME, 8 threads, ``OR_SEED = 7``. It is the flow as committed, with
the slice placement before global placement and the RTL with the
first-layer biases selected a cycle ahead.

.. code-block:: text

   tns max -0.19
   wns max -0.11
   Slice check: passed, 3556 registers in 17 groups
   utilization: standard cells  14832.9 um2 (122346)
   utilization: taps              110.6 um2 (3792)
   utilization: macros           5253.5 um2 (5)
   utilization: core            40646.7 um2 (285.12 by 142.56 um)
   utilization: 49.69% (range 0.0% to 54.0%)
   vt_share: 1241 of 126138 standard cells SLVT, 0.98% (at most 32.0%)
   check_floorplan: PASSED with 1 allowed failure: the scan chains are not stitched yet

The early sign-off run on this database passed placement (taps),
constrained, exceptions and sdc once the configuration gave the output
loads and the shift mode's port budgets; the first attempt failed sdc on
exactly those items. The whole CI run took 35 minutes to the early run and
about 5 more for the floorplan, slice and own checks.

.. table:: Against run ``place-3``

   ===========  =========  =========  ===========
   Run          WNS (ps)   TNS (ps)   SLVT share
   ===========  =========  =========  ===========
   ``place-3``  -0.2       -0.7       not read
   ``place-4``  -0.1       -0.2       0.98%
   ===========  =========  =========  ===========

The core is 285 by 143 um, a 2:1 rectangle, drawn at about 48% from the
synthesized area as the trial outline. The chains are not stitched, hold is
not judged before the clock tree, and no route has been tried.
