Integration notes for the self-attention classifier macro
==========================================================

``sac`` is delivered as a flat hard macro. You place it, feed its supply
from the bump array above it, route to the pins on its south edge and time
it from its Liberty views or flat from its netlist and parasitics. The ports
and their protocols are in the interface specification, and this document
gives what you need beyond them.

The figures below come from release 1.0 (``doc/release.rst``): the layout
of run ``route-6`` after its change stage ``eco-6``, built by ``make
signoff`` at commit ``1389993``, and the whole sign-off run ``signoff-7`` on
it, unless a figure names another run. The outline, pins, grid, drop and
scan chains of ``route-6`` equal those of ``route-4``, which was built from
the same floorplan. Every figure that
follows from the outline is in the table Outline of run route-4, and the
other figures of a run are in the README with the run that made them.

Views
-----

``make views`` writes the hand-off views of the last build into
``build/sac/views/``. The LEF and both Liberty files of ``route-6`` are
committed in ``views/``, and the sign-off run holds every rebuild to them.

.. table:: Hand-off views

   ===================  =============================================================
   File                 Contents
   ===================  =============================================================
   ``sac.gds``          layout, streamed with the platform's layer map
   ``sac.lef``          abstract: outline, pins on M5, supply pins on M9, obstructions
   ``sac_slow.lib``     timing model at SS, 0.63 V, 100 C
   ``sac_fast.lib``     timing model at FF, 0.77 V, 0 C
   ``sac.v``            netlist without physical-only cells
   ``sac.spef``         extracted parasitics, one set for both corners
   ``sac_func.sdc``     constraints of the functional mode
   ``sac_shift.sdc``    constraints of the scan shift mode
   ===================  =============================================================

``make views-check`` reads them back as you would: the LEF in OpenROAD, the
GDS in KLayout and each Liberty model in OpenSTA as a black box, whose port
slacks it compares with the flat sign-off timing. Its last run,
``readback-5`` on the delivered views of ``route-6`` against the flat
timing of the sign-off run ``signoff-9`` on the same database, passed every
item: the LEF and the GDS read back, and each model was within 10.2 ps of
the flat port slacks on setup (``reg_ack`` at SS) and within 6.9 ps on hold
(``res_*`` at SS). The model timing is described below under Port timing.

Outline and pins
----------------

The die is a rectangle with its long side south, and the core is inset by
2.16 um on every side. All 219 signal pins are 0.024 by 0.096 um on M5 at
the south edge, one pitch apart, in the order of the interface
specification, section Ports. That table is the pin table: position 0 is
the westmost pin and a bus is placed from bit 0 upwards. The pin at
position ``p`` is centred at the first pin's x plus ``p`` pitches.

Signals use M1 to M7 inside the macro, and M8 and M9 carry only its supply.
Keep your routing on M1 to M7 out of the whole outline. In run ``route-4``
the LEF obstruction on M1 to M7 covers the whole outline, and on M8 and M9
it covers the extent of the macro's supply shapes.

.. table:: Outline of run route-4

   ================================  ========================================
   Figure                            Value
   ================================  ========================================
   Die, width by height              265.14 by 132.57 um (35,149.6 um2)
   Core                              (2.16, 2.16) to (262.98, 130.41) um
   Signal pin centres                x = 6.972 + 1.152 ``p`` um, y = 0.048 um
   Supply straps on M9               48 ``VDD``, 49 ``VSS``, y from 2.12 to 130.45 um
   First ``VSS`` and ``VDD`` straps  centred at x = 3.16 and 5.86 um
   LEF obstruction, M1 to M7         (0, 0) to (265.14, 132.57) um
   LEF obstruction, M8 and M9        (1.18, 0) to (263.96, 130.45) um
   South-west bump                   (32.57, 16.285) um
   ================================  ========================================

The die of run ``route-4`` is 2:1 (265.14 um against twice 132.57 um), and
its area of 35,150 um2 is within the 35,200 um2 of the specification's limits.

Power
-----

The macro has one supply, ``VDD`` at 0.7 V nominal, and ground ``VSS``.
Both are brought out as vertical M9 straps, 1.2 um wide on a 5.4 um pitch
for each net, with the two nets 2.7 um apart. Horizontal M8 straps, 0.4 um
wide on a 1.62 um pitch, join every M9 strap that they cross. The M1 and M2
rails reach the M9 straps through stacked vias, and 0.3 um M8 straps over
the memories join their supply pins to M9 beside them. The LEF gives the M9
straps as the ``VDD`` and ``VSS`` pins. The Liberty views list ``VDD`` and
``VSS`` as plain input pins without timing rather than as supply pins, so a
netlist for timing may leave them open.

The macro is designed for a bump array of 16 um pads on a 50 um pitch, five
columns by three rows (8 ``VDD`` and 7 ``VSS`` bumps), centred on the die.
The bump in column ``c`` and row ``r`` lies ``50 c`` um east and ``50 r`` um
north of the south-west bump in the outline table. Each pad feeds the M9
straps of its net under it. That is three straps for every bump except the
``VSS`` bump in column 4 of row 1, which covers two, so ``VDD`` is fed at 24
points and ``VSS`` at 20. You must place the macro so that the chip's
array falls on these positions, or recompute the drop with the chip's own
positions.

.. table:: Bump nets (column ``c`` from west, row ``r`` from south)

   ==========  ======  ======  ======  ======  ======
   r \\ c      0       1       2       3       4
   ==========  ======  ======  ======  ======  ======
   2           VDD     VSS     VDD     VSS     VDD
   1           VSS     VDD     VSS     VDD     VSS
   0           VDD     VSS     VDD     VSS     VDD
   ==========  ======  ======  ======  ======  ======

The specification's static drop limit is 3% of the supply (21 mV) on each
rail, from these bumps to the cells and memories, at the power on the
workload with each memory taken at 2 mW. The chip's static drop limit at
the cells covers the package and the chip's grid down to the bumps as well,
so when the macro meets its limit the chip keeps its own limit less 3% for
that part (2%, or 14 mV, under a 5% limit). In run ``signoff-7`` the macro
alone dropped 2.11% (14.8 mV) on ``VDD`` and 2.33% (16.3 mV) on ``VSS``,
both worst under ``u_ibuf`` at (6.34, 31.2) um, so it meets its own limit.

Clocks
------

``clk_core`` and ``clk_reg`` come from pins and are asynchronous to each
other. Each drives a clock tree inside the macro. The insertion delay below
is the mean clock arrival at the macro's registers, measured from the clock
edge at a ``BUFx4_ASAP7_75t_R`` that drives the pin. The models state the
earliest and latest register clock arrival from the pin itself (Liberty
``min_clock_tree_path`` and ``max_clock_tree_path``).

.. table:: Clocks (insertion delay of run signoff-7, model range of the views of route-6)

   ============  ===================  ==============  ==========================  ==============  ==============
   Clock         Period, functional   Period, shift   Insertion delay SS/TT/FF    Model, SS       Model, FF
   ============  ===================  ==============  ==========================  ==============  ==============
   ``clk_core``  891 ps (1.122 GHz)   10 ns           271 / 201 / 162 ps          199 to 276 ps   122 to 176 ps
   ``clk_reg``   10 ns                10 ns           121 / 87 / 69 ps            92 to 101 ps    57 to 63 ps
   ============  ===================  ==============  ==========================  ==============  ==============

In run ``signoff-7`` the clock skew was 53.5 ps and the registers on port
paths lay within 13.9 ps of the mean arrival. The memories are clocked ahead
of their own read and write registers, as the specification, section Clock
tree, describes.

Resets
------

Both reset pins are asynchronous and active low. Each passes a two-stage
synchronizer on each clock that it resets, so it takes effect two edges
after it falls and the logic leaves reset two edges after it rises. Assert
both together at power-up. The interface specification, section Resets,
gives the minimum assertion, the edges at which words are first seen and
the order of release that sets ``STATUS.CORE_RESET``.

.. table:: Each reset alone

   ==============  ==================================================  ==================================
   Pin             Resets and does                                     Leaves running
   ==============  ==================================================  ==================================
   ``rst_core_n``  stops the sequencer, drops every event in flight    the configuration, the counters,
                   with its result, ignores object words, holds the    the memories and the register
                   result outputs low and sets ``STATUS.CORE_RESET``   port, whose pending access waits
                                                                       and is performed after the reset
   ``rst_reg_n``   abandons the handshake in flight, holds             the core and the memories, and
                   ``reg_ack`` and ``reg_rdata`` low, returns every    no object word is dropped
                   register to its reset value (which sets
                   ``STATUS.REG_RESET`` and clears the counters)
                   and drops a memory write not yet performed
   ==============  ==================================================  ==================================

An event in flight during a register port reset reads the reset values of
the configuration from the cycle the reset takes effect. The first start
word after a core reset is accepted whatever the time since the last one.
The constraints bound each reset pin to its synchronizers by one core
period (891 ps, without clock latency) and check no hold, so the models
carry a setup arc only for the reset pins.

Port timing
-----------

The budgets, drivers and loads of every port are in the interface
specification, section Ports (table Port timing, drivers and loads). The
constraints add 27 ps of setup and 8 ps of hold uncertainty, 5% on-chip
variation on cells and nets and 10% on the memories. In the functional mode
the scan ports get 40% of their clock's period (356.4 ps for ``scan_in`` and
``scan_out`` 0 to 7, 4 ns for chain 8), and ``scan_en`` is held low.

Every budget counts from the clock arrival at a reference register of the
port's clock whose arrival is nearest the mean of its clock's registers. The
sign-off timing takes that register's latest derated arrival for setup
checks and its earliest for hold checks. When you time the macro as a black
box, add the latest arrival to each maximum input delay and subtract it from
each maximum output delay, and use the earliest for the minimum delays.
Run ``readback-5`` did not record these arrivals for the views of
``route-6``, so take them from the flat timing of ``sac.v``, ``sac.spef``
and ``sac_func.sdc``. Propagate the clocks. With ideal clocks OpenSTA adds the model's clock tree
delay to the macro's setup and hold checks once more and takes it off its
output arcs, so the port slacks come out wrong by about that delay.

Timed that way in run ``readback-5``, the models of ``route-6`` were at
most 10.2 ps optimistic on setup (``reg_ack`` at SS, 4785.4 against
4775.2 ps) and 6.9 ps on hold (``res_*`` at SS, 105.3 against 98.4 ps)
against the flat sign-off timing of ``signoff-9``, and the flat timing of
the netlist, parasitics and functional constraints of the views agreed with
it within 0.4 ps. The record ``runs/views-readback.rst`` gives the port
slacks. Keep 12 ps of extra setup margin and 8 ps of extra hold margin on
the macro's ports when you time it from the models, or time the port paths
flat with ``sac.v``, ``sac.spef`` and ``sac_func.sdc``.

Test
----

Scan is full. With ``scan_en`` high every flop shifts and every clock gate
is open, because ``scan_en`` is the test enable of each gate. In run
``route-4`` it reaches all 7,964 scan enable pins (7,954 flops and 10 clock
gates) through buffers and none inverted. In the shift mode both clocks run
at 10 ns (100 MHz) and the scan ports get 4 ns. Hold ``scan_en`` stable for
one shift period around each change, because neither mode's sign-off times
it. In functional operation tie it low.

Each scan flop has only an inverting output, so a chain inverts at each
flop and ``scan_out[i]`` gives ``scan_in[i]`` inverted when the chain's
length is odd. Each chain is ordered to start and end near its scan pins
on the south edge, and none ends on a synchronizer's first stage. The chains are
stitched by location, so their lengths change with each run.

.. table:: Scan chains of run route-4

   =====  ============  =====  =========================
   Chain  Clock         Flops  ``scan_out`` against ``scan_in``
   =====  ============  =====  =========================
   0      ``clk_core``  983    inverted
   1      ``clk_core``  983    inverted
   2      ``clk_core``  984    same
   3      ``clk_core``  983    inverted
   4      ``clk_core``  983    inverted
   5      ``clk_core``  984    same
   6      ``clk_core``  983    inverted
   7      ``clk_core``  984    same
   8      ``clk_reg``   87     inverted
   =====  ============  =====  =========================

A flush in simulation of the final netlist of run ``route-4`` shifted
4,920 bits through all nine chains (7,954 flops) and found no mismatch at
any output.

Release 1.1 (ECO 1)
-------------------

ECO 1 adds the trigger-rate counters of register map revision 2
(interface specification, section Register map): ``TRIG_COUNT[0]`` to
``TRIG_COUNT[3]`` at 0x0008 to 0x000B, read and cleared like the other
counters, and revision 2 in ``ID``. Software tells the two releases apart
by ``ID``, which reads 0x5AC00120 in release 1.0 and 0x5AC00220 with the
ECO. Ports, pin order, outline, supply pins, latency, interval and every
other register are unchanged, so the ECO's LEF has the same outline and
pins as release 1.0's.

The ECO puts its 128 new flops into chains 0 to 3, 32 each, so those chains
grow by 32 flops and keep their polarity. In the ECO stage of run
``eco1-3`` on the database of ``route-7`` (the same as ``route-6``):

.. table:: Scan chains with ECO 1 (run eco1-3)

   =====  ============  =====  =========================
   Chain  Clock         Flops  ``scan_out`` against ``scan_in``
   =====  ============  =====  =========================
   0      ``clk_core``  1,015  inverted
   1      ``clk_core``  1,015  inverted
   2      ``clk_core``  1,016  same
   3      ``clk_core``  1,015  inverted
   4      ``clk_core``  983    inverted
   5      ``clk_core``  984    same
   6      ``clk_core``  983    inverted
   7      ``clk_core``  984    same
   8      ``clk_reg``   87     inverted
   =====  ============  =====  =========================

The ECO's database is routed but not signed off (it misses setup at SS
and two slew limits, as the README says), so no views of it are committed
and none of release 1.0's figures above apply to it yet.

Memory timing views
-------------------

The five memories (``fakeram7_64x256`` for ``u_wmem``, ``u_bank0`` and
``u_bank1``, ``fakeram7_256x32`` for ``u_dmem`` and ``fakeregfile_64x64``
for ``u_ibuf``) have a typical timing view only (TT, 0.7 V, 25 C). The same
view serves the slow and the fast corner, derated by 10% either way. The
following rests on it and is therefore an estimate:

- setup and hold at the memory pins and the read paths to the registers
  beside them, including the hold margin that the early memory clock leaves;
- the slack of every path that touches a memory at SS and FF, in the flat
  sign-off and in the Liberty views' internal paths (the port arcs of the
  models end at registers and pass no memory);
- the memories' share of the power (4.2 mW from their views, to which the
  sign-off adds the 2 mW of each memory that the specification takes), and
  so their share of the static drop.

Power on the workload
---------------------

Run ``signoff-7`` computed the power in the functional mode at TT with the
activity of the bench's workload, over its stream window of 6.01 us
(19,544 to 25,554 ns of the simulation).

.. table:: Power on the workload (run signoff-7)

   ===================================  ========
   Part                                 mW
   ===================================  ========
   Total                                47.2
   Clock network                        10.0
   Registers                            12.3
   Combinational logic                  10.7
   Memories (4.2 from their views
   and 2 added for each of the five)    14.2
   Leakage, included above              0.76
   ===================================  ========

This is 284 nJ over the window. The static drop above was computed at this
power.

What was run and what was not
-----------------------------

The whole sign-off run ``signoff-7`` on run ``route-6`` gave SIGNOFF PASS,
and the release run ``signoff-8`` on the same build compared the locked
limits and the committed views as well. Setup at SS closes with 5.8 ps. The
DRC deck ran on 76 of the 378 windows of the die. ASAP7 has no LVS deck, so
the LVS check traces the metal to the cells' pins and extracts no device.
The drop is static only.

The views check last ran on the delivered views of ``route-6`` against the
flat timing of ``signoff-9`` (run ``readback-5`` in
``runs/views-readback.rst``), where every item passed and the models were
within 10.2 ps of the flat timing on setup and 6.9 ps on hold. The shift
mode's constraints and the scan and reset ports were not timed from the
views.
