Surviving mutants
=================

The mutants check of the sign-off command draws 30 mutants of the RTL and
runs the testbench against each. Three survive in every run since the first
full pass, and the check passes with them within its limits (28 of 30 caught,
19 of 20 in control logic, in the function group run on the testbench of the
commit that adds this record). This record gives, for each,
why no port can tell it from the design.

.. code-block:: text

   14,all,survived,,"rtl/sac_input.sv:93: the value after 'if (reset) begin' inverted, in the logic of u_input.done_q"
   17,all,survived,,"rtl/sac.sv:331: u_sequencer.weight_request stuck at 1 in 'config_weight_request ? 1'b1 : sequencer_weight_request', in the logic of weight_request"
   94,control,survived,,"rtl/sac_config.sv:135: '~abort' stuck at 1, in the logic of u_config.finish"

What was run
------------

Each mutant was applied by hand to a copy of the RTL outside the repository
and simulated side by side with the unchanged design in one Verilator model
built with the testbench's own options, through all nine testbench runs.
Every output was compared at the falling edge of both clocks. The mutants'
internal state differed from the design's (mutant 14 in 44,918 core cycles
and mutant 17 in 210,773 of the core reset run, mutant 94 in 922 after the
testbench change below), and no output differed in any of the 27 pairs.

The testbench's core reset sweep now cuts a memory access at every cycle of
its progress. The register side takes each request one ``clk_reg`` cycle
late while the previous acknowledge is still in its synchronizer, so the
access runs from about 19 to 23 ns after the request, past the old sweep's
16 ns. That reaches the repeat of an access cut by a core reset
(``rtl/sac_config.sv`` lines 165 and 166), which no run reached before, and
raises line coverage from 1,058 to 1,060 of 1,068 lines. It kills none of the
three.

Why no port can tell
--------------------

Mutant 14 sets the capture's finished flag during a core reset. Only the
sequencer reads that flag, to load the valid mask and error flag of its
newest event context. A core reset clears that context, and no start word
can be accepted in the first cycle after the reset, because the registered
valid input is reset too. Every later event writes its own mask and error
at the end of its capture, 17 cycles after its start, and they are first
read 141 cycles after the start.

Mutant 17 holds the weight memory's read request high in every cycle. Writes
still follow the configuration, so no word changes. The extra reads only
load the wrapper's read register again one cycle after each real read. The
lanes and the configuration's read-merge take that register in the cycle
after their own read, so they never see the reloaded value.

Mutant 94 lets the configuration finish a memory read that an abort has cut
in its last step. The state machine tests the abort first, so the access
returns to waiting and reads the same word again, and the read-data register
is loaded again in the cycle that raises the acknowledge. The other source of
an abort, a request withdrawn before its acknowledge, cannot happen within
the interface specification, because the configuration's reset on
``clk_core`` always takes effect before the register side drops its request
on ``clk_reg``.

Why the testbench has no internal assertion
-------------------------------------------

The sign-off command's ``design`` check fails a testbench that names a signal
inside the design under test (its rule ``bench/inside``), and the mutants
check simulates a flattened netlist in which these registers have no names.
An assertion on ``done_q``, ``weight_request`` or ``finish`` could therefore
neither be used nor kill the mutant. The three stay listed here.

Three branches stay unreached on the same grounds: a request withdrawn while
it waits or during its access (``rtl/sac_config.sv`` lines 154 and 167) and a
finish after the request fell (line 172).
