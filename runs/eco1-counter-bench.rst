ECO 1, unit bench of the trigger counters
=========================================

The four ``TRIG_COUNT[k]`` counters of ECO 1 live in the configuration unit
``sac_config``. Until this record, no unit bench checked them: the register
port bench of the patched copy ties ``res_valid`` and ``res_trig`` low, and
the top-level bench sees the counters only through the workload. The new
bench ``tests/units/sac_trigger_counters_tb.sv`` drives ``sac_config`` alone
on its core-side request interface and holds the counters to the rules of
the interface specification (sections Register map, Where requests meet and
Resets) and of the reference model (class ``RegisterFile`` and the counting
in class ``Macro``).

The bench tests patched RTL, so it is part of the ECO. It is added to
``eco/trigger_counters/units.patch`` together with the change to
``tests/units/run_regport.py`` that builds and runs it after the register
port bench. The patch was regenerated with ``git diff`` from a copy with the
model, RTL and bench patches applied, and its earlier hunks are unchanged.

What the bench checks
---------------------

A reference of the four counters runs beside the unit. It samples the
inputs at the falling edge and applies them at the rising edge in the
model's order: a register port reset clears, then a write performed in that
cycle clears, then a word with ``res_valid`` and ``res_trig[k]`` counts,
wrapping at 32 bits. After every edge the unit's ``trigger_count_q`` must
equal the reference. Every read of a counter through the request interface
must return the reference's value either before or after the edge of the
read cycle. The directed steps also hold their reads to values worked out
in the bench, so that a fault shows as a plain wrong number.

.. table:: Checks of the bench

   ========================  ==============================================  ==========================================
   Rule                      Stimulus                                        Expected
   ========================  ==============================================  ==========================================
   count condition           all 32 combinations of ``res_valid`` and the    counter k gains one per cycle with
                             four ``res_trig`` bits, one to three cycles     ``res_valid`` and ``res_trig[k]`` high
                             each
   clear by a write          writes of 0, FFFFFFFF, 1, 80000000, A5A5A5A5    the written counter reads 0, the other
                             and a random word to each counter from preset   three keep their preset values
                             values
   no clear from elsewhere   writes to 0x0003, 0x0007, 0x000C, 0x0018,       all four counters unchanged
                             0x0048, 0x0088, 0x0408, 0x8008, 0x1008 and
                             0x2008
   clear against count       a word with all four bits in exactly the cycle  the cleared counter reads 0, the other
                             in which the write is performed                 three gain one
   valid against clear       trigger bits without ``res_valid`` in that      the cleared counter reads 0, the other
                             cycle                                           three unchanged
   clear under counting      a write while the counter counts every cycle    the counter restarts from 0
   register port reset       three reset cycles with words on all four bits  all counters 0, the next word counts 1
   core reset alone          six cycles of core reset with the result words  the preset values, also for a read
                             low, a read raised during it                    that waits for the end of the reset
   wrap                      one count from FFFFFFFF, three from FFFFFFFE    0, then 1
   whole reads               reads under counting from presets just below    the value before or after the read
                             0000FFFF, FFFFFFFF, 00FFFFFF and 000000FF, at   cycle, and the carry out of bit 16 and
                             eight offsets from the read                     the wrap each in a read cycle at least
                                                                             once
   random traffic            20,000 operations: reads, clears, other         the reference in every cycle
                             writes, presets near a carry, register port
                             and core resets, under random result words
   ========================  ==============================================  ==========================================

The bench fails if its traffic never put a clear in the cycle of a count,
a count in a register port reset, a wrap, or a carry out of bit 16 or 32 in
a read cycle. It prints each step as it starts, reports each fault once,
stops after 20 errors, and ends with ``PASS``, or with ``FAIL`` and a
non-zero exit status.

Make targets
------------

The unit benches did not run in CI before. Two targets in
``tests/units/units.mk`` now run them, and ``make test`` depends on both.

.. table:: Unit bench targets

   =========================  =====================================  ==============================  ==============
   Target                     Runs                                   Build folder                    Time
   =========================  =====================================  ==============================  ==============
   ``unit-benches``           ``run_units.py`` and                   ``build/units``                 151 s, 201 s
                              ``run_regport.py`` on ``rtl/``
   ``eco1-unit-benches``      the same runners of the patched copy   ``build/eco1/units``            165 s, 173 s
                              on its RTL, after ``eco1-source``
   =========================  =====================================  ==============================  ==============

Each time is a run from an empty build folder on three cores. A target
passes only if both runners exit with status 0 and both logs end with
``PASS``, so a missing tool, a runner that prints no verdict, or a log that
cannot be read fails it. All three were tried: a ``PATH`` without Yosys, a
runner replaced by ``true``, and logs that were folders each failed the
target.

The release target took a little over three minutes in one of its two
runs. Most of either target is compiling. The register port bench takes 85
to 90 s to build in Verilator and the arithmetic runner about 55 s with its
four builds, while every simulation takes seconds. The counter bench adds
11 to 18 s to the ECO target, nearly all of it its build, and its three
seeds simulate in under 0.3 s each. In CI both targets run beside the flow
under ``make -j4``.

Commands
--------

.. code-block:: text

   rm -rf build/eco1 && make eco1-source                     # 0.5 s
   rm -rf build && make unit-benches
   rm -rf build && make eco1-unit-benches
   python3 build/eco1/src/tests/units/run_regport.py --rtl COPY/rtl --build COPY/build \
       --skip-synth --benches sac_trigger_counters_tb --seeds 1

The last command ran once for each of the two faulty copies below, each a
copy of the patched RTL outside the repository with one change to
``sac_config.sv``. Neither ``make test`` as a whole nor ``make
eco1-function`` was run.

Results
-------

.. table:: Runs of the counter bench

   ==============================  ======  ====================================================
   RTL                             Result  First failing check
   ==============================  ======  ====================================================
   patched copy, seeds 1, 2, 3     PASS    none
   counter saturates at FFFFFFFF   FAIL    wrap from FFFFFFFF to 0
   count beats the clear           FAIL    clear and count in the same cycle
   ==============================  ======  ====================================================

The release unit benches pass on ``rtl/``, and so do all unit benches of
the patched copy, with no ``ERROR`` line in either log. The counter bench
on the patched copy gave these figures for seed 1 (seeds 2 and 3 are alike):

.. code-block:: text

   FIGURE counter_cycles_checked 120273
   FIGURE counts 113100
   FIGURE clears_in_the_cycle_of_a_count 1004
   FIGURE counts_during_register_port_reset 2530
   FIGURE wraps 785
   FIGURE reads_across_bit_16_carry 12
   FIGURE reads_across_wrap 14

Counter that saturates
~~~~~~~~~~~~~~~~~~~~~~

The count condition gained ``trigger_count_q[k] != 32'hFFFFFFFF``. The
bench ran in 16 s with its build and failed in the wrap step:

.. code-block:: text

   [counters] wrap from FFFFFFFF to 0
   ERROR at 1389960 ps: TRIG_COUNT[0] holds ffffffff, expected 00000000
   ERROR at 1396742 ps: one count from FFFFFFFF: TRIG_COUNT[0] read ffffffff, expected 00000000
   ERROR at 1398870 ps: TRIG_COUNT[0] holds ffffffff, expected 00000000
   ERROR at 1406543 ps: three counts from FFFFFFFE: TRIG_COUNT[0] read ffffffff, expected 00000001
   [run_regport] sac_trigger_counters_tb seed 1: FAIL (FAIL: too many errors, exit 1)

Count that beats the clear
~~~~~~~~~~~~~~~~~~~~~~~~~~

The clear moved below the count in the counter's priority, so a word in
the cycle of the write counts and the clear is lost. The bench ran in 18 s
with its build and failed in the clear against count step:

.. code-block:: text

   [counters] clear and count in the same cycle
   ERROR at 992574 ps: TRIG_COUNT[0] holds 00000065, expected 00000000
   ERROR at 1001138 ps: word in the cycle of the clear of TRIG_COUNT[0]: TRIG_COUNT[0] read 00000065, expected 00000000
   ERROR at 1054944 ps: TRIG_COUNT[0] holds 00001004, expected 00000000
   ERROR at 1064399 ps: clear under counting: TRIG_COUNT[0] read 0000100a, more words than cycles since the clear
   [run_regport] sac_trigger_counters_tb seed 1: FAIL (FAIL: too many errors, exit 1)

What the bench cannot check
---------------------------

The bench presets counters by hierarchical assignment to
``trigger_count_q``, and it takes the cycle in which an access is performed
from the unit's ``perform_register``. It therefore runs on RTL only, never
on the ECO's netlist, and it relies on the register port bench for the
timing of the access itself.

No counter counts during a core reset because the result outputs are held
low then, which ``u_score`` does and ``sac_config`` does not. The bench
keeps the result words low during a core reset, as the macro does, so you
need the top-level bench for that rule. The same holds for the path from
``read_data`` through ``sac_regport`` to ``reg_rdata`` on ``clk_reg``: the
bench checks the whole value where the unit takes it, not after the clock
crossing.

A real wrap takes over 17 minutes of counting, so the bench reaches it by
preset. Verilator simulates two states, so the bench says nothing about
unknown values before the first reset. The clear decode is checked on the
four counter addresses and ten neighbours and aliases, not on every
address.

The sign-off command's bench check was not run for this change, because
the change touches neither the top-level bench nor its inputs.
