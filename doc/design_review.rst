Design review
=============

The plan was reviewed twice before the RTL was written, and the plan of ECO 1 once before its patches and stage were written, by reviewers who had
only the requirements and the plan. Each row below is a fault that a
reviewer could show with a concrete case, the change that answers it, and
the test or run that covers it. No requirement was eased. The last column
says whether that test has run on the design as it stands, and with what
result. The run names are those of the run table in ``runs/``.

First review
------------

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 5 8 30 30 20 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - high
     - Query-key ran five rows ahead of value weighting. A row's first weight reached the value-weighting input about 37 cycles after its last score, against the bound of 12.
     - Four bursts of four query-key rows, a free bank cycle, then the same four rows of value weighting. The cycle table gives 11 cycles.
     - Softmax bound script on the RTL, bench runs bit-exact against the model
     - passed: 11 cycles on all 384 rows of the workload (softmax bound script); bench bit exact
   * - R2
     - high
     - A short event after full ones read stale slots of the input buffer, and after a core reset drove X into the score.
     - A valid mask from capture, and empty slots written to the input buffer as zeros. Empty keys stay out of the maximum and the sum.
     - Bench run ``sizes``, four-state run with a short first event
     - passed: bench run sizes; the four-state run gives known results for a first event of 1 and of 5 objects
   * - R3
     - high
     - The lane span left out the biases, the layer turnaround and the last bank write, and reached 283 to 291 cycles against a spacing of 280.
     - Biases and normalization values are registers, and the cycle table counts every fill and drain (275 cycles).
     - Bench ``workload`` interval figure
     - passed: interval 280 in bench run workload
   * - R4
     - high
     - One normalization multiplier needed 256 to 384 cycles an event.
     - Eight multipliers for each of the three products of a row (square, table scaling, gain), so a row enters every four cycles. The plan shared eight multipliers, but a shared 12-bit multiplier with its selection missed the slow corner by 126 ps in a wire-free estimate at LVT.
     - Bench latency and interval figures, first synthesis area
     - passed: latency 299 and interval 280; area in the first synthesis record
   * - R5
     - high
     - A register-port reset while a write waited, then a new request: the old write's acknowledge answered the new request.
     - The core copies the request on its synchronized rising edge, a request that fell gets no acknowledge, and the register side takes a new request only with the acknowledge low.
     - Bench run ``reg_reset``
     - passed: bench run reg_reset
   * - R6
     - high
     - A core reset reset the thresholds to 0, so every trigger bit fired.
     - The configuration belongs to the register domain, thresholds reset to 0xFFFF, and sticky flags record each reset.
     - Bench run ``core_reset``
     - passed: bench run core_reset
   * - R7
     - medium
     - A stuck start line queued about 295 error results.
     - A start less than 280 cycles after the last accepted one is refused and counted, with no result.
     - Bench run ``framing``
     - passed: bench run framing
   * - R8
     - medium
     - A core reset just after an acknowledge entered the synchronizer gave cleared read data.
     - An access done before the reset completes with data in a register without reset.
     - Bench run ``core_reset``
     - passed: bench run core_reset
   * - R9
     - medium
     - An outline at 54% from synthesis reaches 57 to 64% after scan, hold buffers and repair.
     - Trial outline at about 48% from synthesis.
     - Utilization script on the routed database
     - passed: 54.02% routed (run signoff-7 on route-6)
   * - R10
     - low
     - A weight write's read-modify-write collided with projection's first weight read.
     - Weight-memory accesses wait for a window that the sequencer declares free.
     - Bench run ``registers``
     - passed: bench run registers
   * - R11
     - low
     - The west column stacked 116.8 um of macros into a 103 um core.
     - ``u_wmem`` over ``u_dmem``, ``u_ibuf`` south- west, every pin edge facing open rows.
     - Floorplan check in CI, layout picture
     - passed: floorplan check after placement; picture in the placement record
   * - R12
     - low
     - Lane registers on a 2.8 um pitch cannot all align with the memories' read-data bands.
     - Memory registers in bands at their macro's pins, lane registers in bands on the lane pitch.
     - Slice check after placement and routing
     - passed after placement (run place-3) and after routing (route-6)
   * - R13
     - low
     - Other group counts do not fit the four-vector word.
     - ``GROUPS = 4``, kept unless the first synthesis comes nearer the planned size with another.
     - First synthesis record in ``runs/``
     - decided: GROUPS = 4 kept (first synthesis record)

Second review
-------------

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 5 8 30 30 20 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R14
     - high
     - Counted stage by stage, the plan's span was 282 cycles: the last bank write landed on the key reads and normalization needed about seven more cycles than budgeted.
     - Values are projected last and their last word is written in an added free bank cycle. Dense round 0 waits for pooling instead of being counted in parallel. The recounted table spans 275 cycles.
     - Bench ``workload`` at a spacing of 280, the cycle table
     - passed: bench run workload at a spacing of 280
   * - R15
     - high
     - A short core reset repeated a finished register read, and its second acknowledge answered the host's next request with old data.
     - The core side's handshake state is reset only by the register port's reset. A core reset only holds off an access not yet performed.
     - Bench run ``core_reset`` at each handshake phase
     - passed: bench run core_reset at each handshake phase
   * - R16
     - medium
     - A cycle without ``obj_valid`` inside an event was not malformed, and slot numbering was open to two readings.
     - Such a cycle makes the event malformed. Slots stay tied to cycles, the slot is empty, the result has ``res_error`` set and no trigger.
     - Bench run ``framing``, model unit tests
     - passed: bench run framing and the model unit tests

Review of ECO 1
---------------

The plan of the trigger-rate counters (specification, section ECO 1) was
reviewed before its patches and its stage were written, by a reviewer who
had only the requirements and the plan.

.. list-table:: Findings of the review of ECO 1
   :header-rows: 1
   :widths: 5 8 30 30 20 10

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - E1
     - high
     - Comparing the mapped cones of a fresh synthesis with those of release 1.0 marks most registers as changed, because synthesis maps unchanged logic differently when the RTL around it changes (4,839 of 7,964 registers in a trial of the flow's own synthesis, 75,953 gates to copy).
     - Registers are compared by the function of their next-state cones, computed by simulation on shared random leaf values and proved where they differ. Only registers whose function changed are edited, and copied cones stop at every net whose function already exists in the 1.0 database.
     - ECO stage report (changed registers, cells added), equivalence check of the ECO's sign-off run
     - stage ran (``eco1-1``): 32 changed and 128 new registers, 1,512 gates copied, 1,216 bits reused; equivalence and RTL proof passed in ``signoff-12`` on ``eco1-10``
   * - E2
     - high
     - Hanging 16 new flops on each of several 1.0 clock leaves delays the 1.0 registers on those leaves by 6 to 9 ps at SS, against a setup slack of 5.8 ps, and loading the result registers with the count branch adds up to 59 ps to the ``res_*`` output paths. Neither is a changed path that the repair may touch.
     - The new flops hang on new clock buffers, each driven from a 1.0 leaf that gains one pin. A 1.0 driver that gains loads gets a new buffer beside it, so its net gains one short pin. Every 1.0 endpoint's slack is compared before and after.
     - Timing of the ECO's sign-off run in both modes at every corner, endpoint comparison in the ECO record
     - open: in the stage (8 clock buffers, 105 load buffers); ``signoff-12`` on ``eco1-10`` misses setup at SS by 51.8 ps on a new counter path and clock slew at TT on 9 new flops; the endpoint comparison with the release was not run
   * - E3
     - medium
     - The utilization band of 53.5 to 54.5% leaves 167 um2 above the 1.0 figure of 54.02%, and 2,500 added cells of the 1.0 average size would need 307 um2.
     - The added area is budgeted against the band, and utilization is checked on the ECO's routed database. The splice of E1 adds about 100 um2.
     - Routed checks on the ECO database (utilization)
     - passed: 54.44% on the routed database of ``eco1-10``
   * - E4
     - medium
     - The 128 new scan-enable pins (131 fF) and the new loads on 1.0 register outputs land on 1.0 nets whose drivers were sized for their old loads, and nothing repairs slew, capacitance or fanout on them.
     - Electrical repair runs on the new and changed nets before routing, and the new flops' scan enable comes from new buffers.
     - Electrical checks of the ECO's sign-off run
     - open: repair_design stops on do-not-touch nets (RSZ-3006), so the new nets are not repaired electrically; ``signoff-12`` on ``eco1-10``: 32 pins over the 320 ps slew limit at SS, worst 369.4 ps
   * - E5
     - low
     - One run of 128 flops makes one chain 1,112 flops long against 983 or 984 for the others, so every test pattern takes 13% longer.
     - The new flops go into four ``clk_core`` chains that pass the south-east, as four runs of 32, each even so the chains keep their polarity.
     - Scan flush of the ECO's final netlist, chain table in the integration notes
     - passed: chains of 1,015 or 1,016 and 983 or 984; scan flush of the final netlist of ``eco1-10`` passed (9 chains, 8,082 flops)
   * - E6
     - low
     - The frozen placement and the target of no moved start cell are not defined for removed cells and for filler cells placed again.
     - Filler cells are left out of the comparison, every removed start cell is listed with its reason, and the goal counts moved cells only.
     - Frozen check of the ECO's sign-off run
     - passed: frozen check of ``signoff-12`` on ``eco1-10`` (7 of 7 items)
   * - E7
     - low
     - A sentence of the register map about the memories' word layout followed the new counters' paragraph and read as if it described them.
     - The sentence is back after the memories.
     - Interface specification, section Register map
     - done
