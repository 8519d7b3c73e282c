Power grid: M8 mesh and memory stacks
=====================================

Run ``signoff-4`` read a static drop of 10.14% on VDD (71 mV) and 7.03% on
VSS, worst at ``u_ibuf``, against the specification's 3%. This record follows
the grid from there to the mesh of commit ``fc4e0fb``.

Cause
-----

The grid of run ``route-2`` had vertical M9 straps and no horizontal layer
above the rails. Only the straps under a bump pad were fed, and every other
strap reached them through the 18 nm M1 and M2 rails (46 ohm/um). M8 straps
over the rows in pdngen's core grid stop it (repeated this session with
0.4 um straps at a 1.62 um pitch):

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (287.2800, 16.7490) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

A query of the floorplan database of the same flow then showed why the
memories were worst. The memory grid's 1.6 um M8 straps took the place of
the other net's M4 to M9 stacks, so few of each memory's supply pins reached
the straps at all:

.. code-block:: text

   u_ibuf/u_macro 2.16 17.28 10.52 45.28
     VDD via:VIA45 4 ...
     VSS via:VIA45 14 ...
   u_dmem/u_macro 27.05 55.38 35.41 97.38
     VDD via:VIA45 28 ...

``u_ibuf`` has 18 VDD pins and one VDD strap over it, so 14 of its pins had
no stack.

Fix
---

- ``flow/power_mesh.tcl`` runs after pdngen in the floorplan stage. It finds
  the M2 rails and the M9 straps, draws a 0.4 um M8 strap on every third
  rail of each net (1.62 um apart for one net, 0.81 um between the nets), and
  adds two rows of M8 to M9 cuts beside the row that each rail stack already
  has, six cuts at each crossing. A strap covers its rail's stacks and clears
  those of the neighbouring rails by 0.05 um, so no stack is lost.
- The memory grid has no M8 straps, and its M4 to M9 stacks are four cuts
  wide. ``u_ibuf`` then has 18 VDD and 38 VSS stacks, ``u_dmem`` 108 of each.
- The M9 straps are 1.2 um wide instead of 0.8 um.
- A 0.3 um M8 strap lies over every second supply pin of each memory and
  runs through the halo to the first strap of its net on either side, so a
  narrow memory under a single strap of a net shares the mesh beside it.
- No memory stack stands within 1 um of a memory's signal pins (with 1.2 um
  straps, stacks beside the pins of ``u_wmem`` and ``u_dmem`` cut them off
  from the router in the first try of run ``route-3``).

The specification, section Power grid, derives the widths and pitches from
the current.

Each grid was judged with ``signoff run --only power,ir`` before it went into
a full run. That check cannot read a placed database, because its power
analysis extracts the routed nets:

.. code-block:: text

   ERROR power        0 of 1 items passed, 264 s
           error run: extraction found no routed net

so each grid was put on a copy of the routed database of ``route-2``: its
supply wires were removed, pdngen and the mesh script ran again, and the
check read the copy. Signal wires were left as they were, so the copies were
judged for drop only.

Results
-------

.. table:: Static drop on the workload (48.1 mW)

   ==================  =====================================  ========  ========  =================
   Run                 Grid                                   VDD       VSS       Worst place
   ==================  =====================================  ========  ========  =================
   ``signoff-4``       M9 straps, memory M8 straps            10.14%    7.03%     ``u_ibuf``
   ``tie``             and 0.2 um M8 ties, every 2nd rail     7.52%     4.31%     ``u_ibuf``
   ``grid-1``          mesh, memory stacks, M9 0.8 um         3.03%     2.93%     ``u_ibuf``, ``u_dmem``
   ``signoff-5``       and memory straps, M9 1.2 um           2.11%     2.33%     ``u_ibuf``
   ==================  =====================================  ========  ========  =================

In ``grid-1`` the rows read at most 1.8% on either net. The rest of the drop
at the memories is their own stacks and the single strap that crosses
``u_ibuf``, which is why the straps were widened and the memory straps added
before the full run. ``signoff-5`` is the whole sign-off run on run
``route-4``, a smaller die (265.14 by 132.57 um) under fewer bumps (8 VDD
and 7 VSS) at 47.1 mW: 14.8 mV on VDD and 16.3 mV on VSS, both at
``u_ibuf``. The copies of ``grid-1`` and ``tie`` carried run ``route-2``'s
die and bumps.

What was not checked
--------------------

The copies were not checked for DRC, since their signal wires were routed
around the old grid. On the full run the deck found 8 M9 minimum-area
markers at the core's south edge: added cuts beyond the end of an M9 strap
left their 40 nm M9 pads alone. Commit ``cfbd1c1`` keeps every added cut
inside a strap of its net (98 fewer cuts on the same floorplan) and has not
been through a full run. Current density was not judged.
