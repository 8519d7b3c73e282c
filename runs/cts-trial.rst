Clock tree trial and the first-layer bias path
==============================================

Run ``cts-1``: the flow's clock tree step on a copy of run ``place-2``
(before slices and before scan stitching), 4 threads, the stock tree builder
with the flow's ``POST_CTS_TCL`` (SDC read again, timing repair). It was
stopped during repair, so it gives no database.

The tree builder found the clock nets it was meant to build:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk_core" for macros has 10 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 6170 sinks.
   [INFO CTS-0010]  Clock net "u_lanes/group_clock\[0\]" has 428 sinks.
   [INFO CTS-0010]  Clock net "clk_reg" has 87 sinks.

Repair started at WNS -112 ps and TNS -24.5 ns and had reached -44.9 ps
after 1,300 iterations, always on the same endpoint group:

.. code-block:: text

   0* | ... | -112.088 | -24525.5 | ... | u_score/hidden\[61\]$_DFFE_PP_/D
   1330* | ... | -44.917 | -16028.3 | ... | u_score/hidden\[68\]$_DFFE_PP_/D

Cause
-----

The placed path (read with placement parasitics) starts at the sequencer's
round register, selects one of four first-layer biases, adds it to the group
sum, requantizes and writes the hidden register, 853 ps of logic in one
stage:

.. code-block:: text

   Startpoint: u_sequencer/hidden_round[0]$_SDFF_PP0_
   Endpoint: u_score/hidden[40]$_DFFE_PP_
   ...
                             853.4   data arrival time
                             -12.5   slack (VIOLATED)

Fix
---

The scoring unit now keeps its own round count and selects the next round's
biases into a register one cycle ahead, so the path from the group sums
holds only the adder and the requantization. The bias registers read
``BIAS1`` one edge earlier (``t + 267`` to ``t + 291``), which the
specification's configuration table now states. The bench and the model
comparison of the softmax bound harness pass on the changed RTL. The next
placement run measures the gain.
