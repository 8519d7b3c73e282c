Second full pass: routed design and whole sign-off runs
=======================================================

Runs ``synth-3``, ``place-7``, ``cts-8``, ``grt-3``, ``route-2``, ``eco-1``
to ``eco-3`` and ``signoff-2`` to ``signoff-4``: one ``make final`` from an
empty build folder, 8 threads, RTL of commit ``5045e3f``. The stages up to
detailed routing ran at commit ``3070ec0``; their inputs are unchanged at
commit ``6b71051``, which gives the change stage (``flow/eco.tcl``) and the
crossing entries that ``eco-3``, ``signoff-3`` and ``signoff-4`` used. Against the first
full pass (``runs/first-full-pass.rst``), the power via stacks are two cuts
wide at the 0.114 um cut pitch, and a change stage follows detailed routing.

Synthesis to global route
-------------------------

Synthesis gave 119,793 cells (sign-off ``size``). Placement, the tree and
global routing took about 37 minutes together (stage logs: global placement
8.5, resizing 2.8, detailed placement 5.9, tree 6.4, global route 12.3).
Figures from the stage logs:

.. code-block:: text

   place-7   wns max -0.11 / tns max -0.11                     (SS, after placement repair)
             9 scan chains: 8 x 993 or 994 flops on clk_core, 87 on clk_reg
   cts-8     tns max -7734.56, wns max -52.72, worst slack min -51.67    (after the tree, before repair)
             setup: 475 endpoints, 21 buffers, 434 cells resized; hold: 1288 endpoints, 1829 hold buffers
             tns max -0.31, wns max -0.31, worst slack min 9.91           (after repair and legalization)
   grt-3     overflow 0 on every layer, 813,319 um (M2 36.6%, M3 30.0%, M4 23.4% of resources)
             repair: 922 cells resized, 8 buffers, 27 hold buffers, WNS -0.155 ps at SS

Detailed route
--------------

Detailed routing (``route-2``) took 65 minutes at 8 threads with a peak of
38.2 GB, against four hours in the first pass. The two-cut stacks cut the
violations after the first iteration from 40,121 to 34,660 and the M3 shorts
from 4,420 to 1,667; after the second iteration 5,225 remained, and the
eleventh ended with the same two M4 spacing violations as before:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: inst:u_dmem/u_macro net:u_wmem/macro_read_data\[0\]
   	bbox = (35.3740, 97.9200) - (35.4100, 97.9680) on Layer M4
   violation type: Metal Spacing
   	srcs: inst:u_bank0/u_macro net:u_bank1/macro_read_data\[0\]
   	bbox = (254.0300, 97.9200) - (254.0660, 97.9680) on Layer M4
   [INFO ANT-0002] Found 0 net violations.
   Total wire length = 632238 um.   Total number of vias = 1225945.

Both lie at a memory stacked edge to edge on another: the macro LEF puts
``rd_out[0]`` 48 nm above the macro's lower edge, and the macro beneath has
M4 obstruction up to its upper edge. No routing can move them. The
floorplan script (``flow/floorplan.py``) needs a gap between stacked
memories; the sign-off ``routing`` check (below) reads the design with its
own rules.

Change stage
------------

``flow/eco.tcl`` extracts the routed database at both corners and repairs
what is negative. Three runs:

- ``eco-1`` (margins of 3 ps setup and 5 ps hold) found the fast-corner hold
  slack at +0.63 ps, added 8 hold buffers and destroyed the wires of their
  16 nets. Its incremental ``detailed_route`` assigned tracks to every net
  again over the old wires, counted 2.2 million violations at 60% of its
  first iteration and reached 46 GB; it was stopped. The stage now repairs
  only negative slack by default and, after an edit, routes every signal net
  again from the guides.
- ``eco-2`` found nothing negative and wrote the database after its
  extraction. The sign-off run on it (``signoff-2``) failed ``lvs`` (13 M2
  wires missing from the GDS), ``drc`` (30,491 missing V1 enclosures by M2,
  2,359 M3 and 394 M2 corner spacings and 16 V1 spacings in 87 of 435
  windows) and found 11,579 corner-spacing violations in ``routing``, with
  the note that ``extract_parasitics`` drops the router's patch wires.
- ``eco-3`` copies the routed database when it has nothing to repair. On it
  ``lvs`` and ``drc`` pass.

.. code-block:: text

   ECO before: corner slow setup WNS 9.52 ps, hold WNS 20.95 ps
   ECO before: corner fast setup WNS 303.97 ps, hold WNS 0.63 ps
   ECO: 2 routing violations in 5_route_drc.rpt, on 2 signal nets: {u_wmem/macro_read_data\[0\]} {u_bank1/macro_read_data\[0\]}
   ECO: their nets are not routed again (SAC_ECO_DRC is not 1)
   ECO: setup below 0 ps: 0, hold below 0 ps: 0
   ECO: nothing to repair, the routed database is copied unchanged

The flow's final report (one SPEF at both corners) reads setup WNS +9.52 ps
at SS and TNS 0.

.. image:: pictures/route-2-small.png
   :width: 600

The picture is the final database of ``route-2`` after ``eco-3``, cells
coloured by block and wires hidden: ``u_wmem`` over ``u_dmem`` in the west,
``u_ibuf`` in the south-west, ``u_bank1`` over ``u_bank0`` on the east edge,
the lanes across the north and centre, and softmax, normalization and
scoring in the south.

Own checks on the routed design
-------------------------------

``make routed-checks`` on the final database of ``route-2`` (``eco-2``; the
cells and their places are the same after ``eco-3``), all passed:

.. code-block:: text

   Slice check: passed, 3556 registers in 17 groups
   vt_share: 1778 of 130166 standard cells SLVT, 1.37% (at most 32.0%)
   utilization: standard cells  15257.7 um2 (126374)
   utilization: taps              110.6 um2 (3792)
   utilization: macros           5253.5 um2 (5)
   utilization: 50.73% (range 0.0% to 54.0%)
   [softmax_bound] PASS
   [four_state] PASS
   [scan_flush] PASS: 9 chains, 8033 flops flushed       (final netlist 6_final.v)

``make views`` on the final database after ``eco-3`` wrote all eight
hand-off views (GDS, LEF with both supply pins, netlist, SPEF, Liberty for
the slow and the fast corner, each in a session of its own, and the two
modes' SDC); their contents were not checked beyond their size and kind.

Sign-off runs signoff-3 and signoff-4
-------------------------------------

``signoff run signoff/sac.toml -j 9 --record`` on the final database of
``route-2`` after ``eco-3``. ``signoff-3`` failed only on pending rows that
no longer had anything under them (the rows of the first full pass); they
were removed, four rows with figures were written (``signoff/pending``), and
the same command was run again as ``signoff-4``, which gave the same figures
(``runs/signoff.csv`` unchanged) and the verdict below. Its check lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 56 s
   PASS  placement    4 of 4 items passed, 59 s
   PASS  structure    6 of 6 items passed, 68 s
   PASS  design       14 of 14 items passed, 75 s
   PASS  grid         7 of 7 items passed, 84 s
   PASS  crossings    7 of 7 items passed, 294 s
   PASS  equiv        6 of 6 items passed, 367 s
   PASS  bench        13 of 13 items passed, 381 s
   PASS  lvs          7 of 7 items passed, 444 s
   PASS  coverage     3 of 3 items passed, 515 s
   PASS  parasitics   3 of 3 items passed, 532 s
   OPEN  electrical   11 of 13 items passed, 532 s
   PASS  slack        36 of 36 items passed, 533 s
   PASS  corners      11 of 11 items passed, 534 s
   PASS  exceptions   3 of 3 items passed, 888 s
   PASS  constrained  19 of 19 items passed, 889 s
   PASS  clocks       16 of 16 items passed, 889 s
   PASS  sdc          21 of 21 items passed, 889 s
   PASS  gatesim      18 of 18 items passed, 947 s
   PASS  macros       15 of 15 items passed, 985 s
   PASS  power        4 of 4 items passed, 1023 s
   OPEN  ir           0 of 2 items passed, 1254 s
   PASS  drc          3 of 3 items passed, 1255 s
   OPEN  rtl          5 of 6 items passed, 1277 s
   PASS  mutants      2 of 2 items passed, 1311 s
   OPEN  routing      5 of 6 items passed, 1665 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN sac (not signed off): 24 passed; open: rtl, routing, ir, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The open items:

.. code-block:: text

   fail registers: 489 of 8056 registers' next states differ from the RTL: u_bank0.write_data_q[32], ... and 484 more
   fail rules/Metal_Spacing/M4: 2: inst:u_bank0/u_macro and u_bank1/macro_read_data[0] at 254.048 97.944 um,
        inst:u_dmem/u_macro and u_wmem/macro_read_data[0] at 35.392 97.944 um
   fail drop/VDD: 10.144 % (at most 3), 71 mV at u_ibuf/u_macro (6.34, 31.2)
   fail drop/VSS: 7.0309 % (at most 3), 49.2 mV at u_ibuf/u_macro (6.34, 31.2)
   fail slew/func/SS: 2 pins over; worst u_lanes/g_gate[1].u_clock_gate/u_icg/ENA 0.327 ns (at most 0.32),
        u_lanes/g_gate[0].u_clock_gate/u_icg/ENA 0.3263 ns (at most 0.32)   (and the same in shift)

Figures of ``signoff-4`` (``report.json`` of the run; the main ones are in
``runs/signoff.csv``):

.. table:: Sign-off figures

   ==================================  ========================================
   Figure                              signoff-4
   ==================================  ========================================
   Verdict                             SIGNOFF OPEN sac
   Setup slack func SS / FF            +9.5 ps / +302.0 ps
   Hold slack func SS / FF             +20.9 ps / +0.6 ps
   Setup slack shift SS / FF           +452.6 ps / +665.6 ps
   Hold slack shift SS / FF            +20.9 ps / +0.6 ps
   TNS                                 0 (no negative slack)
   clk_core insertion delay SS / FF    297 / 175 ps
   clk_reg insertion delay SS / FF     110 / 64 ps
   Clock skew, port skew               54 ps, 24 ps
   Clock slew, worst                   25.3 ps
   Timed endpoints                     34,120
   Wire length, vias                   632,239 um, 1,225,945
   Placed cells, cell area             126,374, 15,258 um2
   Macro area, utilization             5,253.5 um2, 50.73%
   Core, die                           285.12 x 142.56 um, 289.44 x 146.88 um
   Power (total, clock, macros)        48.1, 10.1, 14.2 mW
   IR drop VDD, VSS                    10.14% (71 mV), 7.03% (49.2 mV)
   DRC markers judged                  0 in the windows drawn
   Event interval, latency             280, 299 cycles
   Coverage lines, branches            99.1%, 99.1%
   Mutants all, control                93.3%, 95.0%
   Router violations (routing check)   2 (M4 spacing at stacked memories)
   ==================================  ========================================

The memories' timing views are typical only, so paths that touch them are
estimates (note of ``slack``). One set of RC rules serves both corners
(note of ``corners``). The DRC deck ran on 87 of the 435 windows of the
die, drawn by the command; 55,815 markers lie in 17 rules that the stock
blocks break too and are not judged. ASAP7 has no LVS deck: the check traces
the GDS's metal and vias to the cells' pins and extracts no device. The IR
drop is static.

What stays open
---------------

- IR drop: 10.14% on VDD and 7.03% on VSS against 3%, worst at ``u_ibuf``.
  Only the M9 straps under a bump pad are fed; the others reach them through
  the M1 and M2 rails. A try with narrow M8 straps over the rows, each over
  a rail of its own net, stopped pdngen with PDN-0179 (channels on M2 that
  it could not repair); another way to tie the straps together is needed.
- Two clock-gate enables at 0.327 and 0.326 ns against the 0.32 ns slew
  limit at SS.
- 489 registers whose next state the ``rtl`` proof finds different from the
  RTL, not analysed yet.
- The two M4 spacing violations at stacked memories (``routing``).

Commit ``8ca48b6`` answers two of them for the next run: two rows between
stacked memories (``flow/floorplan.py``) and a 10% slew margin in the flow's
repair (``flow/config.mk``). A side run of it placed the design and passed
the floorplan check (setup WNS 0.00 ps and hold +9.74 ps at SS after the
tree), but was stopped at detailed routing to leave the memory to the
landing checks; no routed figure of it exists.
