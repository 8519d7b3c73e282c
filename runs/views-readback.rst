Read-back of the hand-off views of run route-2
==============================================

Run ``readback-1``: ``make views-check`` (``scripts/views_check/``) on the
views in ``build/sac/views``, which ``make views`` wrote from the final
database of run ``route-2`` after the change stage ``eco-3``. The flat timing
that the Liberty models are compared with is that of the whole sign-off run
``signoff-4`` on the same database. The views were read only, with the
check's output folder outside the build folder, at 2 threads. The whole check
takes about 5 s. It failed: the LEF and both Liberty models do not match.

Abstract and layout
-------------------

OpenROAD read ``sac.lef`` after the kit's technology LEF. The outline equals
the die of the build's floorplan, and all 219 signal pins are on M5 on the
south edge, west to east in the order of the interface specification,
section Ports. That order agrees with the floorplan script's ``PORT_ORDER``.
The supply pins are the M9 straps. The die is not 2:1 within a grid step,
its area is over the specification's limit, and the obstructions leave a rim
of the outline open on every signal layer:

.. code-block:: text

   views_check: PASS lef pin order: 219 of 219 pins west to east in the Ports table's order
   views_check: PASS lef supply VDD: USE POWER, 53 shapes on M9 (allowed M8 M9), width 0.800 um, pitch 5.400 um, first centred at x = 5.860 um
   views_check: FAIL lef die area: 42512.9 um2 (at most 40000 um2)
   views_check: FAIL lef aspect: width 289.440 um against twice the height 293.760 um, off by -4.320 um (at most 2.16 um)
   views_check: FAIL lef obstruction M1: 1 boxes within (2.160 0.000) (287.280 144.779), 1233.6 um2 of the outline left open

KLayout read ``sac.gds`` (3 s, 265 cells) and found it consistent with the
LEF:

.. code-block:: text

   views_check: PASS gds bounding box: (0.000 0.000) (289.440 146.880) um, LEF outline 0 0 289.440 146.880 um
   views_check: PASS gds pin labels: 221 of 221 LEF pins labelled
   views_check: PASS gds pin shapes: M5 219 in the GDS, M9 106 in the GDS, 325 in the LEF

Timing models
-------------

OpenSTA read each Liberty model and linked it as a black box under a top
module with one port for each pin. The ports were constrained with the
budgets of the functional constraints, the ``BUFx4_ASAP7_75t_R`` drivers and
the 10 fF and 5 fF loads, 27 ps and 8 ps of uncertainty and the 5% on-chip
variation, with both clocks propagated. Every budget counts from the mean
clock arrival at the macro's registers, so each input delay was raised and
each output delay lowered by the arrival of the register that the flat run's
constraints reference. That arrival lies inside the clock tree range that the
model states:

.. code-block:: text

   views_check: flat clk_core mean arrival 297.2 ps at u_softmax/sum_q[11]$_DFF_P_/CLK
   views_check: PASS lib SS clk_core tree: model 238.91 to 304.01 ps from the pin to the registers, 257.67 to 324.74 ps with the pin's driver, flat mean arrival 297.2 ps (within 20 ps)
   views_check: PASS lib SS timed ports: 196 ports of obj_*, res_* and reg_* timed for setup and hold
   views_check: FAIL lib SS obj_* hold: model 104.0 ps at obj_data[35], flat 61.4 ps at obj_data[35], difference +42.6 ps (at most 20)

The flat slacks are the worst of the endpoints whose worst path in
``signoff-4`` starts or ends at a port of the group (``timing/func/SS`` and
``timing/func/FF`` of the run). The check allows 20 ps between the model and
the flat timing.

.. table:: Worst port slack, model of run route-2 against flat run signoff-4 (ps)

   ==========  =====  ========  =======  =======  ========  =======  =======
   Ports       Check  SS model  SS flat  SS diff  FF model  FF flat  FF diff
   ==========  =====  ========  =======  =======  ========  =======  =======
   obj_*       setup  362.1     322.1    +40.0    462.2     437.3    +24.9
   obj_*       hold   104.0     61.4     +42.6    38.0      16.7     +21.3
   res_*       setup  258.1     269.6    -11.5    362.0     372.0    -10.0
   res_*       hold   83.8      97.8     -14.0    43.2      48.5     -5.3
   reg_* in    setup  4442.3    4407.1   +35.2    4684.6    4664.4   +20.2
   reg_* in    hold   53.9      35.6     +18.3    17.9      8.8      +9.1
   reg_* out   setup  4788.0    4787.9   +0.1     4881.3    4882.8   -1.5
   reg_* out   hold   93.8      97.7     -3.9     44.1      45.9     -1.8
   ==========  =====  ========  =======  =======  ========  =======  =======

What did not match
------------------

- The die is 289.44 by 146.88 um, 4.32 um short of 2:1. The floorplan
  script sizes the core at 2:1 (285.12 by 142.56 um) and adds the 2.16 um
  margin on every side, so the die is two grid steps narrower than twice its
  height. Its area, 42,512.9 um2, is over the 40,000 um2 of the
  specification's limits, which the next outline is to meet.
- The LEF obstruction on M1 to M9 is one box from (2.16, 0) to
  (287.28, 144.779) um. ``write_abstract_lef -bloat_occupied_layers`` covers
  only the extent of each layer's shapes, so 2.16 um on the west and east
  and 2.1 um on the north are open to a top-level router on every signal
  layer (1,233.6 um2 for each layer).
- The models are optimistic on the input ports, by 35 to 43 ps at SS and 20
  to 25 ps at FF, and within 14 ps on the outputs. ``write_timing_model``
  leaves out ``set_timing_derate``: on a one-flop design it wrote the same
  setup arc (19.04 ps) with and without a 5% derate. The 5% on-chip
  variation of the flat timing is therefore missing from the model's setup
  and hold constraints, while the top level's own derate still acts on the
  model's output arcs. At FF the model gives the object inputs 38.0 ps of
  hold slack where the flat timing has 16.7 ps.
- With ideal clocks, OpenSTA adds the model's clock tree delay to every
  setup and hold check of the macro once more and takes it off every output
  arc. A first try of the check with ideal clocks gave 104.5 ps on the
  ``obj_*`` setup and -154.3 ps on the ``res_*`` hold at SS. The check
  therefore propagates the clocks, and so must the chip's timing.

Seen but not judged: the models list ``VDD`` and ``VSS`` as plain input pins
without ``pg_pin``, and each timing session of ``make views`` reported 767
drivers without parasitics.

The check was seen to fail on a bad input. ``make views-check-broken``
copies the LEF with ``obj_start`` moved to x = 200 um, and the LEF check
then fails on the pin order. The layout check fails on the same copy as
well:

.. code-block:: text

   views_check: FAIL lef pin order: 1 out of order: {obj_end (position 2) at x = 11.148 um is not east of obj_start (x = 200.012 um)}
   views_check: the LEF check failed on the copy with obj_start moved, as it must
   views_check: FAIL gds label places: 1 labels off their LEF pin: ['obj_start at (9.900 0.048) on M5']

What was not run
----------------

The netlist, the parasitics and the two modes' constraints of the views were
not read, so no flat timing was run from the views themselves. The models
were timed in the functional mode at SS and FF only, and the scan and reset
ports were not compared with the flat run. The LEF pin positions were held
to the order of the Ports table, which gives no positions. No model was
written again with the derates, and no views of a later run were read.

Run readback-2, after the abstract and model fixes
--------------------------------------------------

Run ``readback-2``: the views of run ``route-2`` were written again from the
same final database into a folder outside the build folder with
``make -f flow/views.mk`` and ``SAC_VIEWS``, ``SAC_VIEWS_WORK`` and
``SAC_VIEWS_THREADS=2``, and ``make views-check`` read them back with
``VIEWS_DIR`` and ``VIEWS_CHECK_BUILD`` pointing there. The flat timing is
again that of ``signoff-4``. The views in ``build/sac/views`` were not
changed.

The abstract now has one obstruction over the whole die, (0, 0) to
(289.44, 146.88) um, on each signal layer, M1 to M7. ``write_abstract_lef``
still writes the abstract, and ``flow/views_abstract.tcl`` then widens the
obstructions of those layers to the die. The pins stay inside the M5
obstruction, as ``write_abstract_lef`` writes them, and M8 and M9 keep the
extent of their shapes with the supply pins on M9. A top level with the
macro placed at (19.2, 60.48) um was routed by OpenROAD's detailed router to
``obj_data[0]`` and ``res_valid``. Pin access found 195 planar access points
on the macro and none missing, both nets were routed on M5 into the pins
from the south, and the router ended with 0 violations.

.. code-block:: text

   views_check: PASS lef obstruction M1: 1 boxes within (0.000 0.000) (289.440 146.880), 0.0 um2 of the outline left open
   views_check: PASS lef obstruction M7: 1 boxes within (0.000 0.000) (289.440 146.880), 0.0 um2 of the outline left open

Each Liberty model is now written in two sessions. The first writes the
model as before. The second reads copies of the corner's libraries whose
``cell_rise`` and ``cell_fall`` tables are scaled by the cell derates of the
common constraints (0.95 and 1.05, the memories 0.90 and 1.10), the early
copy for the minimum and the late copy for the maximum analysis, and writes
a second model. Its 558 setup and hold constraint tables replace those of
the first, whose delay arcs are kept, because the chip's timing derates
delay arcs but not timing checks. On a one-flop design the model from the
scaled libraries gave the same slacks as flat timing with
``set_timing_derate`` (455.789 ps setup and 9.231 ps hold), while the model
written with ``set_timing_derate`` alone was unchanged. Net delays are not
derated in the model.

.. table:: Worst port slack, model of readback-2 against flat run signoff-4 (ps)

   ==========  =====  ========  =======  =======  ========  =======  =======
   Ports       Check  SS model  SS flat  SS diff  FF model  FF flat  FF diff
   ==========  =====  ========  =======  =======  ========  =======  =======
   obj_*       setup  341.9     322.1    +19.8    451.5     437.3    +14.2
   obj_*       hold   86.1      61.4     +24.7    27.9      16.7     +11.2
   res_*       setup  258.1     269.6    -11.5    362.0     372.0    -10.0
   res_*       hold   83.8      97.8     -14.0    43.2      48.5     -5.3
   reg_* in    setup  4415.1    4407.1   +8.0     4671.3    4664.4   +6.9
   reg_* in    hold   46.0      35.6     +10.4    13.7      8.8      +4.9
   reg_* out   setup  4788.0    4787.9   +0.1     4881.3    4882.8   -1.5
   reg_* out   hold   93.8      97.7     -3.9     44.1      45.9     -1.8
   ==========  =====  ========  =======  =======  ========  =======  =======

The check still fails on the die area, the aspect and the ``obj_*`` hold at
SS:

.. code-block:: text

   views_check: FAIL lib SS obj_* hold: model 86.1 ps at obj_data[35], flat 61.4 ps at obj_data[35], difference +24.7 ps (at most 20)
   views_check: FAILED: lef lib-SS, logs in /var/cache/sac-views2/check

The rest of the input difference at SS lies in the flat constraints, not
in the model. They launch each input at the clock arrival of the reference
register, which the flat timing derates like any clock path. In a flat
report of the same database at SS, ``obj_data[35]`` is launched for hold at
277.2 ps and ``obj_start`` for setup at 317.2 ps, against the 297.2 ps mean
that the check adds to the input delays, with no reconvergence credit. That
accounts for about 20 ps of each ``obj_*`` difference. Reproducing it in the
check would move the output differences by the same amount the other way
(``res_*`` setup to about -31 ps), so the check was left as it was.

``make views-check-broken`` on the new abstract failed on the pin order as
it must. The netlist and the parasitics were written again but not read
back, the two modes' constraints were not written, and no views of a later
run were made.

Views of run route-4
--------------------

Run ``readback-3``: ``make views-check`` on the views that ``make views`` wrote
from the final database of run ``route-4`` (flow of commit ``1fa690b``), with
the flat timing of the whole sign-off run ``signoff-5``, at 2 threads. The die
is now 2:1 and within the area goal, the obstructions cover the outline on M1
to M7, and the GDS, the LEF and the fast model pass. One item still fails:

.. code-block:: text

   views_check: PASS lef aspect: width 265.140 um against twice the height 265.140 um, off by 0.000 um (at most 0.27 um)
   views_check: PASS lef die area: 35149.6 um2 (at most 40000 um2)
   views_check: PASS lef obstruction M1: 1 boxes within (0.000 0.000) (265.140 132.570), 0.0 um2 of the outline left open
   views_check: FAIL lib SS obj_* hold: model 91.8 ps at obj_data[47], flat 67.7 ps at obj_data[47], difference +24.1 ps (at most 20)

As in ``readback-2``, most of that difference comes from the flat
constraints, which launch each input at the reference register's derated
clock arrival. Which side should change was not settled.

Run readback-4, budgets from the derated reference arrival
------------------------------------------------------------

A flat report of ``route-4`` at SS showed how the sign-off timing places the
port budgets. With ``-reference_pin``, OpenSTA launches an input and
captures an output at the reference register's clock arrival of the same
analysis: the latest for setup paths and the earliest for hold paths. For
``clk_core`` that is 290.6 ps and 251.9 ps around the 271.2 ps mean that
the check used to add, so the check gave the model about 19 ps more input
slack than the flat timing on both checks, and about 19 ps less on the
outputs. The earlier reading, that a like-for-like check would move the
outputs further off, assumed the early arrival for output setup and was
wrong.

``make views-check`` now times the netlist, the parasitics and the
functional constraints of the views flat, in the flow's environment with
each corner's libraries (``scripts/views_check/views_flat.tcl``). That
session measures the earliest and latest clock arrival at the sign-off
run's reference registers, and the black-box timing adds the latest to the
setup budgets and the earliest to the hold budgets. The session's own port
slacks are held to the sign-off run's as well, so the netlist, SPEF and SDC
views are now read back too. Run ``readback-4`` on the views of ``route-4``
and the flat timing of ``signoff-5`` (2 threads) passed every item:

.. code-block:: text

   views_check: flat views SS clk_core arrival 251.9 to 290.6 ps at u_config/bias1[166]$_SDFFE_PP0P_/CLK
   views_check: flat views SS clk_reg arrival 102.7 to 117.8 ps at u_regport/request_data[7]$_DFFE_PP_/CLK
   views_check: PASS lib SS obj_* hold: model 72.5 ps at obj_data[47], flat 67.7 ps at obj_data[47], difference +4.8 ps (at most 20)
   views_check: PASS lib SS views obj_* hold: flat views 67.8 ps at obj_data[47], flat 67.7 ps at obj_data[47], difference +0.1 ps (at most 20)
   views_check: lib SS PASSED
   views_check: lib FF PASSED

.. table:: Worst port slack, model and flat views of route-4 against flat run signoff-5 (ps)

   ==========  =====  ========  ==========  =======  ========  ==========  =======
   Ports       Check  SS model  SS views    SS flat  FF model  FF views    FF flat
   ==========  =====  ========  ==========  =======  ========  ==========  =======
   obj_*       setup  301.3     301.5       301.4    432.2     428.9       428.9
   obj_*       hold   72.5      67.8        67.7     21.2      21.1        21.2
   res_*       setup  278.8     270.1       270.3    376.1     374.9       374.9
   res_*       hold   105.3     98.6        98.6     53.3      47.2        47.1
   reg_* in    setup  4504.6    4503.5      4503.5   4708.4    4705.4      4705.3
   reg_* in    hold   39.1      36.3        36.3     10.8      9.9         10.0
   reg_* out   setup  4776.2    4768.9      4768.9   4878.7    4876.0      4876.1
   reg_* out   hold   101.4     97.6        97.6     48.3      45.7        45.7
   ==========  =====  ========  ==========  =======  ========  ==========  =======

The model is at most 8.5 ps optimistic (``res_*`` setup at SS), against the
20 ps that the check allows. The flat views agree with the sign-off run
within 0.2 ps. The shift mode's constraints view and the scan and reset
ports were not timed from the views.

Read-back of release 1.0's views
--------------------------------

Run ``readback-5`` read back the views of the rebuilt release (``route-7``,
whose database equals that of ``route-6``; the models say ``route-6``)
against the flat timing of the record run ``signoff-9`` on the same build.
The LEF and both Liberty models that it read equal the committed ones (the
sign-off command's rebuilt check passed on them). Every item passed:

.. code-block:: text

   views_check: PASS lef die area: 35149.6 um2 (at most 35200 um2)
   views_check: PASS lef pin order: 219 of 219 pins west to east in the Ports table's order
   views_check: PASS gds pin labels: 221 of 221 LEF pins labelled
   views_check: PASS lib SS res_* setup: model 287.0 ps at res_error, flat 278.2 ps at res_error, difference +8.8 ps (at most 20)
   views_check: PASS lib SS reg_* out setup: model 4785.4 ps at reg_ack, flat 4775.2 ps at reg_ack, difference +10.2 ps (at most 20)
   views_check: PASSED, logs in /work/main/build/checks/views_check

.. table:: Worst port slack, model and flat views of route-6 against flat run signoff-9 (ps)

   ==========  =====  ========  ==========  =======  ========  ==========  =======
   Ports       Check  SS model  SS views    SS flat  FF model  FF views    FF flat
   ==========  =====  ========  ==========  =======  ========  ==========  =======
   obj_*       setup  320.2     320.8       320.4    438.5     435.8       435.7
   obj_*       hold   69.1      64.1        63.9     18.2      18.3        18.0
   res_*       setup  287.0     277.9       278.2    377.9     376.3       376.4
   res_*       hold   105.3     98.3        98.4     54.1      47.6        47.8
   reg_* in    setup  4583.0    4584.6      4584.6   4749.0    4747.1      4746.9
   reg_* in    hold   41.4      35.7        35.7     10.5      9.0         9.2
   reg_* out   setup  4785.4    4775.2      4775.2   4881.1    4877.6      4877.8
   reg_* out   hold   99.6      98.2        98.2     48.1      46.2        46.0
   ==========  =====  ========  ==========  =======  ========  ==========  =======

The model is at most 10.2 ps optimistic (``reg_ack`` setup at SS), against
the 20 ps that the check allows, and the flat views agree with the sign-off
run within 0.4 ps. As before, the shift mode's constraints view and the
scan and reset ports were not timed from the views.

Before this run the rebuilt check of ``signoff-9`` failed on both Liberty
models although every value matched: ``write_timing_model`` had written
the two setup arcs of ``rst_reg_n`` (to ``clk_reg`` and to ``clk_core``)
in the other order. ``flow/views_timing.tcl`` now sorts each pin's timing
groups by related pin and timing type, the committed models were rewritten
in that order, and the rebuilt check passed on them
(``signoff run signoff/sac.toml --only rebuilt,lock``).
