Clock tree: memory clocks and gate drive
========================================

Runs ``cts-2`` to ``cts-6``: the flow's clock tree step with
``flow/pre_cts.tcl`` and ``flow/post_cts.tcl``, 4 threads for the trials on
a copy of the older placement of run ``place-4``, 8 threads for the runs on
the stitched placement of run ``place-5`` (commit ``0bef6de`` and after).

First tree
----------

The first attempt (``cts-2``, trial) took only the memory clock pins off their
gates while the tree was built. The tree builder still put all ten clock
gates on a tree of its own, separate from the 6,234 registers:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk_core" for macros has 10 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 6234 sinks.
   [INFO CTS-0033] Balancing latency for clock clk_core
   [INFO CTS-0036]  inserted 15 delay buffers

The memory gates hung behind a chain of 15 delay buffers, and each
``ICGx1`` took over 200 ps to drive its memory pin:

.. code-block:: text

    26.44  121.57 ^ delaybuf_0_clk_core/Y (BUFx8_ASAP7_75t_L)
   ...
   223.71  681.04 ^ u_wmem/u_clock_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
     9.61  690.65 ^ u_wmem/u_macro/clk (fakeram7_64x256)

The memories were clocked at about 730 ps against 330 to 385 ps at their
registers, so the input buffer's write side missed hold by 412 ps.

Fixes
-----

The memory gates themselves are now taken off the clock net while the tree
is built, and joined to the register tree afterwards. With the gate on a
register leaf (``cts-3``, trial) the gate still took 175 ps, because
``ICGx1`` is too weak for a memory clock pin. Every gate is therefore
swapped for ``ICGx4_ASAP7_75t_L`` first, which took 50 ps (``cts-4``,
trial):

.. code-block:: text

   49.88  357.64 ^ u_bank0/u_clock_gate/u_icg/GCLK (ICGx4_ASAP7_75t_L)
    7.17  364.81 ^ u_bank0/u_macro/clk (fakeram7_64x256)

On a register leaf the memories were then still clocked about 110 ps after
their write registers (``cts-5``, on the stitched placement, stopped in
repair: hold skew -167 ps at ``u_bank1``), which would have
needed several hold buffers on each of about 1,000 memory inputs. In the
final arrangement (``cts-6``) each memory gate is joined two buffer levels
above the nearest register leaf, so the memory is clocked before its
registers and the 50 ps hold time of its inputs is mostly covered by the
clock.

Run ``cts-6``
-------------

.. code-block:: text

   Clock tree: u_bank0/u_clock_gate/u_icg on clknet_5_30_0_clk_core_regs, above the leaf clkbuf_leaf_438_clk_core_regs 5.5 um away
   201.44 ^ u_wmem/u_macro/clk (fakeram7_64x256)
   tns max -7734.56      (after the tree, before repair)
   wns max -52.72
   worst slack min -51.67
   [INFO RSZ-0051] Resized 434 instances: 94 up, 0 up match, 0 down, 340 VT
   [INFO RSZ-0032] Inserted 1829 hold buffers.
   tns max -0.31         (after repair and legalization)
   wns max -0.31
   worst slack min 9.91

The setup misses before repair came from tree skew of up to 65 ps between
leaves, on paths from configuration registers through the normalization
multipliers. Repair closed them by Vt swaps and sizing.

.. table:: Register clock arrival at SS after the tree (placement parasitics, clock wires as M5)

   =========================  ========  ==========  ===========
   Group                      Sinks     Median      Range
   =========================  ========  ==========  ===========
   ``clk_core``, lane groups  1,712     317 ps      310-336 ps
   ``clk_core``, others       6,234     338-351 ps  320-362 ps
   ``clk_reg``                87        131 ps      130-132 ps
   memory clock pins          6         194-210 ps
   =========================  ========  ==========  ===========

The clock tree of ``clk_core`` thus has about 335 ps of insertion delay and
52 ps of skew between registers at SS before routing. The routed figures
are in the record of the first full pass.

Global route (``grt-1``) followed with no overflow. After its own repair
the setup WNS is -0.65 ps (TNS -1.8 ps) and the worst hold slack +10.0 ps,
with 814,439 um of global wire.
