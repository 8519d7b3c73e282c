ECO 1, first runs on the release database
=========================================

Runs ``eco1-1`` and ``eco1-2`` apply ECO 1 (trigger-rate counters,
register map revision 2) to the final database of release 1.0, which was
rebuilt this time from an empty build folder (``synth-7`` to ``route-7``
and the change stage ``eco-7``, the same 86 flavour swaps as ``eco-6``).
Both used 8 threads.

Cone comparison
---------------

A first trial compared the mapped cones of the two syntheses gate by gate.
It marked 4,839 of 7,964 registers as changed and would have copied 75,953
gates, because synthesis maps unchanged modules differently once the RTL
around them changes (the lane array alone came out with 40,127 cells
against 40,231). The comparison is therefore functional:
``eco/flow/changed_cones.py`` simulates both flattened netlists with the
same 8,192 random patterns on every register output, port and memory pin,
then proves the register inputs that simulate alike with SAT sweeping.

.. code-block:: text

   [changed_cones] 29 registers differ in simulation, 4810 register inputs to prove
   [changed_cones] proof 1: 4807 of 4810 pairs equal, 8 parts (21 s)
   [changed_cones] 32 changed registers, 128 new, 0 removed
   [changed_cones] 1216 bits of the changed cones taken from the release, 14 refused
   [changed_cones] wrote .../6_0_cones.txt: 1512 gates, 160 registers, 647 leaf nets

The 32 changed registers are ``u_config`` read-data bits, as planned, and
the 128 new ones are the counters.

Stage, up to detailed routing
-----------------------------

The stage (``eco/flow/eco1.tcl``) on ``6_final.odb`` of ``route-7``:

.. code-block:: text

   ECO: 134575 filler cells removed
   ECO: 107691 release cells, 104764 signal nets
   ECO release: corner slow setup WNS -1.87 ps, hold WNS 26.17 ps
   ECO release: corner fast setup WNS 274.37 ps, hold WNS 10.03 ps
   ECO: 1512 gates copied
   ECO: 32 changed registers moved to their new cones, 128 new scan flops
   ECO: 653 gates that drove nothing removed, 22 kept for tight nets, 675 nets removed
   ECO: 105 buffers for the new loads of 592 release nets
   ECO: new cells legalized, the farthest 14.85 um from its initial place
   ECO: 8 clock buffers and 8 scan-enable buffers for 128 new flops
   ECO after repair: corner slow setup WNS -4.17 ps, hold WNS 26.17 ps
   ECO after repair: corner fast setup WNS 274.37 ps, hold WNS 7.20 ps
   ECO new paths after repair: setup 5.50 ps, hold 14.10 ps
   ECO: release endpoint u_layernorm/gain_product_q[4][18]$_DFF_P_/D max slack -0.70 ps, was 2.16 ps
   ECO: 21 release endpoint slacks under 10 ps lost more than 1 ps, up to 113.33 ps; 1 new violations
   ECO: wires of 2704 nets destroyed for routing

The slacks are the stage's own estimates from placement and global-route
parasitics, not the sign-off timing: the same session read the release
at -1.87 ps of setup at SS, where the sign-off run of release 1.0 reads
+5.8 ps. The new flops went into chains 0 to 3 as four runs of 32 (chains
of 1,015 or 1,016 flops, the others 983 or 984), each on its own clock
buffer hung from a ``u_config`` leaf. The 2,704 rerouted nets are 2.6% of
the 104,764 signal nets, against the ECO's target of 5%. Cells added:
1,512 gates, 128 flops, 105 load buffers, 8 clock and 8 scan-enable
buffers and 2 hold buffers (1,763), against the target of 2,500; 653 gates
removed.

Detailed routing
----------------

In ``eco1-1`` the detailed router stopped 4 minutes into its first
iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_lanes/g_group\[3\].u_group_sum.sum\[15\]$_DFF_P_/SE does not have access point
   ECO: detailed route stopped: DRT-1231
   ECO: wires of 0 more nets destroyed

The stage is written to destroy the wires of the nets at the pin that the
router names and try again, but the error that the router returns names
no pin, so nothing was destroyed and the retry would have stopped on the
same pin. The pin is a scan enable of a release flop, on a release net
whose wires were destroyed because one of the new scan-enable buffers
joined it: every pin of such a net needs its access again among the wires
that stay. ``eco1-2`` reads the pins from the stage's log and allows five
attempts. In ``eco1-2`` the first attempt stopped on the same pin, the
stage destroyed the wires of the 5 nets of that flop and routed again, and
the second attempt passed 20% of its first iteration without the error.
The run was still in that iteration when the work was committed, so its
end (violations, run time) is not known.

Not yet run
-----------

The finishing steps, the sign-off run of ``signoff/sac_eco1.toml``, the
views of the ECO and the routed checks on its database have not run on a
routed ECO database.
