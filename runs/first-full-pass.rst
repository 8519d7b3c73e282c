First full pass: clean rebuild to detailed routing
=================================================

Runs ``synth-2``, ``place-6``, ``cts-7``, ``grt-2`` and ``route-1``: one
``make final`` from an empty build folder at commit ``5302523`` (RTL of
commit ``5045e3f``), 8 threads, on a new build machine. The flow is that of
the clock tree record (``runs/clock-tree.rst``) with one change: every
stacked power via has a cut pitch of 0.114 um (``flow/pdn.tcl``), to keep
the V6, V7 and V8 cuts of the stacks at the deck's spacing.

Synthesis and placement
-----------------------

Synthesis (``synth-2``) gave the same 119,778 cells and 19,376 um2 as
``synth-1``. Placement (``place-6``) took 45 minutes:

.. code-block:: text

   Scan stitch: chain 0 holds 993 flops (2 tie cells removed) ...
   Scan stitch: chain 8 holds 87 flops (2 tie cells removed), from u_reg_reset_sync/stage_q\[0\]$_DFF_P_ to u_regport/request_data\[21\]$_DFFE_PP_
   wns max -0.04                                  (SS, after placement repair)
   utilization: standard cells  14847.5 um2 (122665)
   utilization: taps              110.6 um2 (3792)
   utilization: macros           5253.5 um2 (5)
   utilization: 49.72% (range 0.0% to 54.0%)
   vt_share: 536 of 126457 standard cells SLVT, 0.42% (at most 32.0%)
   check_floorplan: PASS pin order: 219 pins west to east as the interface's Ports table
   Slice check: passed, 3556 registers in 17 groups
   [scan_flush] PASS: 9 chains, 8033 flops flushed

The sign-off command's early run on the placed database passed (``sdc``
21 of 21 items, ``constrained`` 19 of 19, ``exceptions`` 3 of 3,
``placement`` 2 of 2). The scan flush was also run on a copy of the placed
netlist with the scan inputs of two neighbouring flops swapped
(``make scan-flush-broken``), and failed as it must:

.. code-block:: text

   [scan_flush] FAIL: 1 scan flops on no chain, first u_bank0/read_data[185]$_DFFE_PP_
   scan flush failed on the broken netlist (swap), as it must

Clock tree and global route
---------------------------

.. code-block:: text

   Clock tree: 10 clock gates swapped for ICGx4_ASAP7_75t_L
   Clock tree: 6 memory clock gates taken off the clock
   Clock tree: u_bank0/u_clock_gate/u_icg on clknet_5_30_0_clk_core_regs, above the leaf clkbuf_leaf_433_clk_core_regs 5.8 um away
   ...
   tns max -6184.67      (cts-7, after the tree, before repair)
   wns max -52.30
   worst slack min -57.98
   [INFO RSZ-0032] Inserted 222 hold buffers.
   tns max -0.44         (cts-7, after repair and legalization)
   wns max -0.42
   worst slack min 9.95

The memory gates' outputs arrive at 190 to 199 ps at SS, before their
registers, as designed. Global route (``grt-2``) had no overflow on any
layer, with 816,436 um of wire (M2 36%, M3 32%, M4 23% of resources used).
Its repair resized 1,062 cells, inserted 23 buffers and 41 hold buffers,
and left the setup WNS at -0.05 ps (TNS -0.08 ps) at SS.

.. image:: pictures/grt-2-small.png
   :width: 600

Detailed route
--------------

Detailed routing (``route-1``) took about four hours at 8 threads, with a
peak of 42.8 GB. It started from 40,121 violations, of which 4,420 were M3
shorts after the first iteration, and ended after the 64th iteration with
two M4 spacing violations at memory read-data pins:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: inst:u_dmem/u_macro net:u_wmem/macro_read_data\[0\]
   	bbox = (35.3740, 97.9200) - (35.4100, 97.9680) on Layer M4
   violation type: Metal Spacing
   	srcs: inst:u_bank0/u_macro net:u_bank1/macro_read_data\[0\]
   	bbox = (254.0300, 97.9200) - (254.0660, 97.9680) on Layer M4
   [INFO ANT-0002] Found 0 net violations.
   Total wire length = 634586 um.

The M3 shorts come from the power via stacks: with the cut pitch of 0.114
um on every cut layer, each stack's M3 pad is 0.36 um wide (10 M3 tracks),
at every rail under every M9 strap. A run before the change (``route`` of
the clock tree record's flow) had 4,839 violations after its second
iteration and routed in about an hour. The next run should keep the wide
pitch on V6 to V8 only and narrow the stacks below M6.

The flow's final report (``do-finish``, one SPEF read at both corners) gave
a setup WNS of -5.76 ps and a TNS of -9.22 ps at SS, and a total power at
SS with the clock at 7.9 mW and the memories at 13.4 mW. These are the
flow's figures, not the sign-off's.

Sign-off run
------------

The whole run ``signoff-1`` (``signoff run signoff/sac.toml -j 12``) was
started on the routed design and had not ended when this record was
written. By then it had passed ``lock``, ``design``, ``bench`` and
``coverage``, and found nothing failing in ``antenna``, ``size``,
``placement``, ``structure``, ``grid`` and ``equiv`` other than their
pending rows, which were then removed. No verdict of a whole run exists
yet.
