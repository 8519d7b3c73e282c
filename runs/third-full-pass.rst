Third full pass: closure of the second pass's open items
========================================================

The second full pass (whole sign-off run ``signoff-4`` on ``route-2`` after
``eco-3``) left the drop, two slews, the RTL proof and two routing markers
open, and the outline at 50.73% on a die 1.97 times as wide as tall. This
pass changes synthesis, the outline, the power grid and the clock tree stage,
and rebuilds the macro from synthesis (runs ``synth-4`` to ``route-3``).

Synthesis size
--------------

Synthesis kept every module as a hierarchy of its own, so no constant
propagation, logic sharing or sizing crossed a module boundary. Three
settings were synthesized from the same RTL and run to the floorplan's
setup repair, which times the netlist without wires:

.. table:: Synthesis settings

   =========  ===========================  ========  ==========  ===========  ===========
   Run        Modules kept                 Cells     Cell area   Repair       Repair
                                                     (um2)       start (ps)   end (ps)
   =========  ===========================  ========  ==========  ===========  ===========
   synth-1    every module                 119,798   14,252      -528.9       +0.016
   synth-2    none (flat)                  90,420    10,798      -151.7       -113.2
   synth-3    units and wrappers           95,668    11,245      -92.6        +0.239
   =========  ===========================  ========  ==========  ===========  ===========

Cells count the five memories, cell area leaves them out. In ``synth-2`` the
repair ended with six endpoints still failing (worst ``_171189_/D``, a flop
that the flat netlist leaves unnamed), and the flat netlist's names escape
the hierarchy divider (``u_wmem\/u_macro``), so the macro placement and the
constraints found nothing by their usual names:

.. code-block:: text

   [ERROR FLW-0901] u_wmem/u_macro is not a fakeram7_64x256

``synth-3`` (with the register arrays mapped word by word, next section)
keeps the eight units of the block diagram and every memory,
clock-gate and synchronizer wrapper as modules and synthesizes the inside of
each unit flat. It has 20% fewer cells than ``synth-1``, its worst path
before repair is 436 ps shorter, and every name that the constraints, the
crossings, the slice scripts and the layout picture use stays as it was. The
flow takes it as run ``synth-4``, which gave the same netlist.

The planned size was 51,000 placed cells. The units setting is about 1.9
times that. Most of the difference is in the arithmetic (the lane array
40,231 cells, the normalization 22,274), which maps to single-bit ASAP7
cells without the stock adder map, as the timing at 1.122 GHz needs.

RTL proof
---------

``signoff-4`` read 489 of 8,056 registers as differing from the RTL, and 48
RTL and 296 netlist registers without a partner. None of it was a real
mismatch. Yosys's memory pass joins neighbouring words of an unpacked
register array into one wider word (``opt_mem_widen`` in the synthesis log)
and names each flop after the joined word. ``projection_q`` is declared as
32 words of 8 bits and came out as 8 words of 32 bits, so the netlist's
``u_lanes/projection_q[1][0]`` holds lane 4, and the proof, which pairs
registers by name, paired it with lane 1:

.. code-block:: text

   u_bank0/write_data_q[32]  D <- u_bank0/_2701_ (AO21) <- _2700_ (NOR2) <- QN of u_lanes/projection_q[1][0]

In the RTL that bit of the bank's write word is lane 4
(``rtl/sac_lane_array.sv``, ``bank_write_data[8*l +: 8] = projection_q[l]``).
Twenty arrays were joined this way (1,892 flops), which accounts for every
register without a partner and for the 204 that differed, and the other 285
differing registers read one of them. The same netlist with those flops given
their RTL names proved 8,022 of 8,056 registers equal, the rest on random
runs, with no difference in 64 runs of 20,000 cycles.

``flow/synth_canonicalize.tcl`` now maps each register array to flops word
by word before synthesis (``memory_collect``, ``memory_map``). A synthesis
with it proved 8,017 of 8,023 registers and settled the rest on random
runs. It costs 0.8% of cell area and drops 33 flops of a configuration array
that synthesis had built with 16 words for 9. Because no mismatch was found,
no testbench case was added.

Hold buffers
------------

The tree stage of ``cts-8`` inserted 1,829 hold buffers. With every buffer
taken out of a copy of its database and the copy timed at both corners, the
endpoints that they served sort as follows (slack before repair, FF):

.. table:: Hold buffers of run cts-8 by endpoint

   ==============================  ========  =========  ======================
   Endpoint                        Buffers   Endpoints  Median slack before
   ==============================  ========  =========  ======================
   memory inputs (data, address)   1,163     859        +3.7 ps
   scan inputs                     294       304        +7.0 ps
   ``obj_*`` inputs                319       80         -31 ps
   ``reg_*`` inputs                50        50         +0.2 ps
   other register inputs           3         3
   ==============================  ========  =========  ======================

1,043 buffers served endpoints that already met hold and were only inside
the 10 ps margin. The memories were the cause: each memory clock gate hung
two buffer levels above the register leaf nearest to it, where the clock
reached the memory only 5 to 17 ps before its read and write registers at
FF, against the memories' 50 ps hold time on their inputs. The count of 222
for ``cts-7`` in the first pass could not be checked, because its database
no longer exists, and the same scripts gave 1,829 in ``cts-6`` as in
``cts-8``.

The gates now hang three levels above the leaf (``flow/post_cts.tcl``). On
the copy of ``cts-8`` that took every memory input to +8 ps or more before
repair (median +18.1 ps) and cost 6.5 ps of setup in the normalization,
which setup repair recovers. The tree stage of ``cts-9`` inserted 1,145 hold
buffers:

.. code-block:: text

   Clock tree: u_bank0/u_clock_gate/u_icg on clknet_2_3_0_clk_core_regs, 3 levels above the leaf clkbuf_leaf_377_clk_core_regs 3.6 um away
   [INFO RSZ-0046] Found 666 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1145 hold buffers.

The scan inputs need another fix that was not made: 3,176 of the 8,033
chain links join flops on different clock leaves, because the chains are
stitched before global placement, and 296 of the 300 scan inputs under the
margin are such links. Stitching each chain again leaf by leaf after the
tree would save about 250 buffers (estimated, not run). The ``obj_*``
buffers are real: the input budget is measured from the reference register
``u_score/hidden[64]``, whose clock arrives about 52 ps before that of the
input registers at SS.

Clock-gate enable slew
----------------------

The two enables over the limit in ``signoff-4`` are one net,
``group_enable[0]``, driven by an INVx1 in the sequencer and shared by the
gates of lane groups 0 and 1. At placement the gates stood 30 um from the
driver (96 ps of slew). The tree builder moved them 80 to 95 um away, and no
design repair runs after it, so the routed net (97.6 um, 19.0 fF) read 0.327
ns against 0.32 ns. The flow's later estimates gave 288 ps, so a slew margin
did not catch it either. ``flow/post_cts.tcl`` now gives every clock-gate
enable that spans more than 40 um an INVx3 or BUFx4 driver (on route-2's
parasitics an INVx3 gave 0.127 ns):

.. code-block:: text

   Clock gate enable: u_sequencer/_1743_ drives group_enable\[0\] over 68.9 um, INVx1_ASAP7_75t_R now INVx3_ASAP7_75t_L
   Clock gate enable: u_sequencer/_1742_ drives group_enable\[2\] over 88.8 um, INVx1_ASAP7_75t_R now INVx3_ASAP7_75t_L

Change stage
------------

The change stage (``flow/eco.tcl``) still routes every signal net again after
an edit. An incremental version was tried on a copy of run ``route-2``'s
database and did not reach a result, so it did not land. What was found:

- The routed database keeps the global router's guides on all 126,614 nets
  (1,054,493 guides), and the detailed router works on every net that has
  guides. With 7 nets' wires destroyed and every guide kept, it logged
  ``Done with 500690 vertical wires``, as many as the first route. With the
  other nets' guides cleared it read ``Number of guides: 33``.
- Even then the router's first iteration covers the whole die, and memory
  grew as in a full route (13.4 GB at 10% of the first iteration).
- ``extract_parasitics`` rewrote every sampled net and dropped all 198,586
  patch rectangles, so extraction must run in a session of its own, on a
  database on disk, never before routing in the same session.
- Routing each group of changed nets in a session whose die and gcell grid
  are cut to a window around them worked for small windows (2 and 6 nets,
  4.5 to 5.4 GB, 0 and 4 violations) but still ripped up every net inside
  the window, clock trunks included, and a window of 7.5% of the die reached
  19.6 GB before it was stopped.

The repair tried on route-2's database was the enable slew (two buffers from
``repair_design``) and fast-corner hold to a 5 ps margin (8 buffers, 10 new
cells and 19 changed nets). No database came out of it, so there are no
figures after. The causes of the slew and of most hold buffers are now fixed
in the clock tree stage instead.

Outline
-------

The floorplan script now draws the 2:1 die from the routed area at 54%
(specification, section Floorplan). The growth from synthesis to the routed
database was taken from run ``route-2`` first (3.64% beside the scan swap).
On the units-flat netlist, run ``place-8`` and ``cts-9`` on a 260.82 by 130.41
um die placed 12,386 um2 of cells (54.8%) and reached 12,731 um2 after the
tree (55.9%), so they were stopped and the growth set to what ``cts-9``
measured (9.03%). The die is then 265.14 by 132.57 um, and the routed
database of ``route-4`` reads 53.98%, inside the half point that
``make routed-checks`` now holds:

.. code-block:: text

   utilization: 53.98% (range 53.5% to 54.5%)
   utilization: PASS

Routing at the memories
-----------------------

Two faults stopped the first detailed routes of this outline (run
``route-3``), both at the memories' pin edges:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net u_dmem/macro_read_data\[13\] in worker of routeBox ( 31920 47880 ) ( 35910 51870 ).

With 1.2 um straps, the VSS strap over the east edge of ``u_wmem`` and
``u_dmem`` got three-cut stacks on the supply pins right beside the signal
pins. The mesh script now removes every memory stack within 1 um of a
memory's signal pins (60 stacks). That freed ``u_wmem``, but ``u_dmem``
still failed: the memories' 24 nm signal pins sit 12 nm above a multiple of
the M4 pitch from the macro origin, as the M4 tracks do from the die origin,
and ``u_dmem`` and ``u_bank0`` stood 30 nm off the pitch, so their pins lay
between tracks. The floorplan script now puts every memory origin on the M4
pitch, and the floorplan check accepts a memory within one M4 pitch of its
core edge. Run ``route-4`` then routed with no violation. The two M4 spacing
markers of ``signoff-4`` between stacked memories are gone too, with two
rows between them.

Runs
----

.. table:: The closure run (flow of commit 1fa690b)

   ===========  ==============================================================
   Run          Result
   ===========  ==============================================================
   synth-4      95,668 cells, 11,245 um2 of cells, 7,954 flops
   place-10     setup repair at placement ends at +0.001 ps
   cts-11       674 hold buffers (1,829 in cts-8), setup -0.49 ps, hold +9.88 ps
   grt-5        overflow 0, 717,603 um, setup +0.074 ps after repair
   route-4      0 router violations, 569,329 um, 1,055,570 vias, 58 min, 33.2 GB
   eco-4        setup -6.47 ps at SS after extraction; four cells swapped to
                SLVT in place, estimate +4.99 ps, wires kept
   signoff-5    SIGNOFF FAIL: 23 passed; rtl, routing and ir failed only on
                their pending rows, which had nothing left to cover; drc
                failed on 8 markers; electrical open
   ===========  ==============================================================

.. table:: Before and after (whole sign-off runs)

   ============================  =====================  =====================
   Figure                        signoff-4 (route-2)    signoff-5 (route-4)
   ============================  =====================  =====================
   Die                           289.44 x 146.88 um     265.14 x 132.57 um
   Die area                      42,513 um2             35,150 um2
   Utilization (routed)          50.73%                 53.98%
   Placed cells                  126,374                104,359
   Cell area                     15,258 um2             12,711 um2
   Setup, func SS                +9.5 ps                +5.0 ps
   Hold, FF                      +0.6 ps                +5.5 ps
   Setup, shift SS               +452.6 ps              +526.1 ps
   clk_core insertion, SS / FF   297 / 175 ps           271 / 162 ps
   Clock skew                    54 ps                  81 ps
   Port skew                     24 ps                  42 ps
   Wire length                   632,239 um             569,329 um
   Static drop VDD / VSS         10.14% / 7.03%         2.11% / 2.33%
   Power on the workload         48.1 mW                47.1 mW
   RTL proof                     489 registers differ   passes
   Routing check                 2 M4 spacing           passes
   DRC, judged markers           0                      8 (M9.A.1)
   Slew over the limit, SS       2 pins                 49 pins
   SLVT share                    1.37%                  3.87%
   ============================  =====================  =====================

The bench figures did not change (interval 280 cycles, latency 299, spread
0), nor did coverage (99.25% lines, 99.28% branches) and mutants (93.3%,
95.0%). ``make routed-checks`` passed on ``route-4``: slices (3,556 registers
in 17 groups), SLVT share, utilization, softmax bound, four-state run and the
scan flush of the final netlist.

.. image:: pictures/route-4-small.png
   :width: 600

.. image:: pictures/route-4-wires-small.png
   :width: 600

The routed design of ``route-4``, cells by block, and with its wires and
supply grid.

Clock tree
----------

On ``route-2`` the mean ``clk_core`` arrival at the registers was 297 ps at
SS, spread from 271.8 to 325.6 ps. The lane groups' gated branches came
early (median 279.5 ps against 303.0 ps for ungated registers), because the
tree builder's balancing added only two delay buffers, and the branches that
carry the memory gates came late (up to 320.9 ps under ``u_bank1``'s gate),
because the gates were hung on them after the tree was built. On
``route-4`` the insertion fell to 271 ps and the skew rose to 81 ps. The
memory gates now hang three levels above the leaf, on a level-2 net of the
tree, which takes their load off the level-5 buffers but was not measured
apart from the rest. Setup closed with 5 ps at SS, so the skew was not
worked on further in this pass.

CI
--

``make -j2 test`` now runs the function group beside synthesis and
placement, and CI leaves out the setup repair after placement, which no
landing check judges. On a clean clone of commit ``8574660`` with an empty
home ``.ci/run`` passed in 35.5 minutes on an otherwise idle machine (37
before). The flow's steps, in seconds:

.. code-block:: text

   3_3_place_gp                     586
   3_4_place_resized                175

Global placement is the largest part, and it is not cut. The aim of 20
minutes is not met.

Open after this pass
--------------------

- Slew (``electrical``): 49 pins over 0.32 ns at SS, worst 0.334 ns, on one
  net inside the bank wrapper, a BUFx24 driving 152 pins over 20 um. The
  flow's repair estimated it under the limit.
- DRC: 8 M9 minimum-area markers at the core's south edge, where added M8 to
  M9 cuts lay past the end of an M9 strap. Fixed in the mesh script at commit
  ``cfbd1c1``, not yet rebuilt.
- The change stage's path that edits and reroutes has still not run to its
  end.
- CI takes 35.5 minutes against the aim of 20.
- The scan chains are stitched before placement and 3,176 links cross clock
  leaves, which costs about 250 hold buffers (estimated).
- ``route-4`` came from ``make final`` through detailed routing. The change
  stage was edited while that run was in it (to keep the wires for the four
  flavour swaps), so it and the last stage were run by their commands in
  ``flow/flow.mk``. A later ``make routed-checks`` ran both again and wrote
  the same database after the sign-off run had taken its copy. A
  ``make signoff`` from an empty build folder at one commit has not been run.
