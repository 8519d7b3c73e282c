Integration notes for the self-attention classifier macro
==========================================================

``sac`` is delivered as a flat hard macro. You place it, feed its supply
from the bump array above it, route to the pins on its south edge and time
it from its Liberty views or flat from its netlist and parasitics. This
document gives what you need for that. The ports and their protocols are in
the interface specification, and the figures of each build are in the
README with the run that made them.

Views
-----

``make views`` writes the hand-off views of the last build into
``build/sac/views/``.

.. table:: Hand-off views

   ===================  =============================================================
   File                 Contents
   ===================  =============================================================
   ``sac.gds``          layout, streamed with the platform's layer map
   ``sac.lef``          abstract: outline, pins on M5, supply pins on M9, obstructions
   ``sac_slow.lib``     timing model at SS, 0.63 V, 100 C
   ``sac_fast.lib``     timing model at FF
   ``sac.v``            netlist without physical-only cells
   ``sac.spef``         extracted parasitics
   ``sac_func.sdc``     constraints of the functional mode
   ``sac_shift.sdc``    constraints of the scan shift mode
   ===================  =============================================================

Placement and pins
------------------

The die is 289.44 by 146.88 um, and the core is inset by 2.16 um on every
side. All 219 signal pins are on M5 on the south edge, in the order and at
the positions of the interface specification, section Ports. Keep other
routing on M1 to M7 out of the macro. M8 and M9 above it carry its supply.

Power
-----

The macro has one supply, ``VDD`` at 0.7 V nominal, and ground ``VSS``.
Both are brought out as vertical M9 straps, 0.8 um wide on a 5.4 um pitch
for each net, with the two nets 2.7 um apart. The first ``VSS`` strap is
centred at x = 3.16 um and the first ``VDD`` strap at x = 5.86 um. The M1
and M2 rails reach the M9 straps through stacked vias, and M8 straps over
the memories join their supply pins to M9.

The macro is designed for a bump array of 16 um pads on a 50 um pitch that
lies over it as in the table (origin at the die's lower left corner). A
pad feeds every strap of its net that lies under it. You must place the
macro so that the chip's array falls on these positions, or recompute the
drop with the chip's own positions.

.. table:: Bump positions over the macro (um)

   ==========  ======  ======  ======  ======  ======  ======
   y \\ x      19.72   69.72   119.72  169.72  219.72  269.72
   ==========  ======  ======  ======  ======  ======  ======
   23.44       VDD     VSS     VDD     VSS     VDD     VSS
   73.44       VSS     VDD     VSS     VDD     VSS     VDD
   123.44      VDD     VSS     VDD     VSS     VDD     VSS
   ==========  ======  ======  ======  ======  ======  ======

The static drop limit of 3% on each rail is measured from these bumps to
the cells and memories, with each memory taken at 2 mW. The chip's drop
from the package to the bumps adds to it, so the chip's budget for that
part is what is left of its own limit.

Clocks and timing
-----------------

``clk_core`` (1.122 GHz) and ``clk_reg`` (100 MHz) each drive a clock tree
inside the macro. The input and output delays of the interface
specification are measured from the mean clock arrival at the macro's
registers, so the tree's insertion delay is part of the macro's own timing
and the Liberty views include it. The port registers stand in a band along
the south edge in pin order, so every port path is short.

Timing in the Liberty views and in flat timing comes from the same
extracted parasitics. The macro is flat: its sign-off timing is flat
timing across the whole macro.

Test
----

Scan is full. With ``scan_en`` high every flop shifts and every clock gate
is open. Chains 0 to 7 shift on ``clk_core`` and chain 8 on ``clk_reg``,
both at 100 MHz. Every chain inverts at each flop, so a bit that enters
``scan_in[i]`` leaves ``scan_out[i]`` inverted when the chain's length is
odd. Hold ``scan_en`` stable for one shift period around each change.
