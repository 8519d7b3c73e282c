Design review
=============

The plan was reviewed twice before the RTL was written, by reviewers who had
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
     - open: about 50% placed (run place-2); no routed database yet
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
     - passed after placement (run place-3); not run after routing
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
     - Values are projected last and their last word   B is written in an added free bank cycle. Dense round 0 waits for pooling instead of being counted in parallel. The recounted table spans 275 cycles.
     - ench ``workload`` at a spacing of    n 280, the cycle table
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
