Release 1.0
===========

Release 1.0 of ``sac`` is the design at the commit that adds this note. Its layout was
built by ``make signoff NUM_CORES=8`` in a clean clone of commit
``1389993`` into an empty build folder (runs ``synth-6`` to ``route-6`` and
the change stage ``eco-6``). The whole sign-off run of that make,
``signoff-7``, gave SIGNOFF PASS, and the release run ``signoff-8``
(``signoff run signoff/sac.toml --release``) was made at commit
``f13c545``, which adds the committed views, on the same build, and gave SIGNOFF PASS
(30 checks passed, the lock and the rebuilt views among them). The commits
after ``1389993`` change no input of any flow stage, so a rebuild at the
release commit gives the same databases. The record of the build is ``runs/fifth-full-pass.rst``.

Contents
--------

.. table:: What the release holds

   ======================================  ===========================================================
   Part                                    Where
   ======================================  ===========================================================
   RTL, frozen at commit ``5045e3f``       ``rtl/``, with the memory models in ``rtl/models/``
   Reference model and its tests           ``model/``
   Testbench and its test vectors          ``tb/``, ``tests/cases/``
   Constraints of both modes               ``constraints/``
   Flow: synthesis to the change stage     ``flow/``
   Project's own checks                    ``scripts/``
   Sign-off configuration and limits       ``signoff/``
   LEF and Liberty views of ``route-6``    ``views/``, written by ``make views``
   Specification, interface, integration   ``doc/``
   Run records and layout pictures         ``runs/``
   ======================================  ===========================================================

The GDS, the netlist, the parasitics and the constraints of each mode are
views too, but they are not committed. ``make views`` writes them into
``build/sac/views/`` from the final database, and the sign-off run holds the
LEF and both Liberty files of every rebuild to the committed ones.

Figures
-------

.. table:: Figures of release 1.0 (run signoff-7 on route-6 unless named)

   ==============================  =========================================
   Figure                          Value
   ==============================  =========================================
   Setup slack, func SS, TT, FF    +5.8, +217, +265 ps
   Setup slack, shift SS           +514 ps
   Hold slack, FF, TT, SS          +4.4, +12.2, +16.4 ps (both modes)
   Event interval, latency         280 cycles, 299 cycles, spread 0
   Die, core                       265.14 by 132.57 um, 260.82 by 128.25 um
   Utilization                     54.02%
   Placed cells, cell area         104,544, 12,726 um2
   Hold buffers                    699 (``cts-13`` 654, ``grt-7`` 45)
   clk_core insertion SS, TT, FF   271, 201, 162 ps
   Clock skew, port register skew  53.5 ps, 13.9 ps
   Wire, vias, overflow            569,231 um, 1,056,394, 0 (``grt-7``)
   DRC, antennas                   0 judged markers, no antenna rule in ASAP7
   Power on the workload (TT)      47.2 mW
   IR drop VDD, VSS                2.11%, 2.33%
   SLVT share                      3.97% (``make routed-checks``)
   Coverage, mutants               99.25% lines, 99.28% branches; mutants 93.3%, 95.0% control
   ==============================  =========================================

Open items
----------

No check of the sign-off command is open. The following are open or were
not done, and none of them is judged by a check:

- Setup at SS closes with 5.8 ps, from 86 threshold-flavour swaps in the
  change stage.
- The change stage's path that edits cells and routes every signal net
  again has never run to its end, and no incremental routing of the edited
  nets was made.
- Of the 699 hold buffers, the scan inputs take a share that a restitch of
  the chains by clock leaf would save. It was not tried.
- The DRC deck judged 76 of the 378 windows of the die, and ASAP7 has no
  LVS deck, so LVS traces metal to the cells' pins without device
  extraction. The drop is static only.
- Three mutants survive. ``runs/surviving-mutants.rst`` argues that no port
  can tell them from the design.
- The memories have typical-only timing views, so every figure that rests
  on them is an estimate (integration notes, section Memory timing views).
- ``make views-check`` had last run on the views of ``route-4`` when this
  release was made. It ran on the views of this release later (run
  ``readback-5``, on the rebuilt ``route-7``) and passed.
- The macro has 104,544 placed cells against the 51,000 first planned
  (specification, introduction).
- CI takes 24 to 47 minutes on this machine kind, against the aim of 20.
