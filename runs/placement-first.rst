First placement of the full-size design
=======================================

Runs: ``make place`` of the flow at the RTL of commit ``bcf3526``, without
register slices (run ``place-2``), and the same floorplan and placement
with the slice placement script before global placement (run ``place-3``,
sliced). Both at 8 threads, ``OR_SEED = 7``, slow corner (SS, 0.63 V,
100 C), 5% derate, 27 ps setup uncertainty, scan flops swapped in after the
floorplan, ten clock gates instantiated, placement parasitics.

Run ``place-2``, from the flow's detailed placement log:

.. code-block:: text

   Design area 20237 um^2 50% utilization.
   tns max -555.08
   wns max -12.49

Run ``place-3`` reported WNS -0.19 ps and TNS -0.68 ps at the same stage,
with all 3,556 sliced registers in their bands and in bit order
(``scripts/check_slices.tcl``). The worst path in both runs ends in the
normalization's product registers, which are not sliced.

.. table:: Before and after the slices

   ===========  =========  =========  ==================
   Run          WNS (ps)   TNS (ps)   Wire length change
   ===========  =========  =========  ==================
   ``place-2``  -12.5      -555       reference
   ``place-3``  -0.2       -0.7       +1.8%
   ===========  =========  =========  ==================

Both meet the target of the trial netlist (placed WNS no worse than -45 ps,
5% of the period). Before the post-placement repair, the same floorplan gave
-127.4 ps and -23.7 ns without slices, and -125.3 ps and -22.5 ns with them.

.. image:: pictures/place-sliced.png
   :width: 100%

The picture shows run ``place-3``: the weight memory in the north-west with
its read (yellow) and write (green) register bands, the dense memory below
it, the input buffer in the south-west, the two banks on the east edge, the
lane registers in four column bands across the centre (operands, products,
accumulators, 32 lanes stacked south to north in lane order), and the port
registers along the south edge.

What was not checked here: hold (no clock tree), routing congestion, and the
run-to-run spread (each figure comes from one run).
