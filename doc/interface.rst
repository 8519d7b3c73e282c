Interface of the self-attention classifier macro
================================================

This document specifies what you see at the ports and registers of ``sac``.
It is complete enough to verify the macro from: a testbench that follows it
needs nothing from the RTL. The arithmetic of a result is given in the
specification, section Arithmetic, and the Python model in ``model/``
computes it.

Ports
-----

All pins are on the south edge, in the order of the table from west to east.
Position 0 is the westmost pin, and a bus is placed from bit 0 upwards.

.. table:: Ports

   ========  =================  =====  =========  ============  ===============================
   Position  Port               Dir    Bits       Clock         Function
   ========  =================  =====  =========  ============  ===============================
   0         ``obj_valid``      in     1          ``clk_core``  object word present
   1         ``obj_start``      in     1          ``clk_core``  first word of an event
   2         ``obj_end``        in     1          ``clk_core``  last word of an event
   3-14      ``obj_tag``        in     12         ``clk_core``  event tag, taken from the start
   15-78     ``obj_data``       in     64         ``clk_core``  eight signed INT8 features
   79        ``clk_core``       in     1                        core clock, 1.122 GHz
   80        ``rst_core_n``     in     1          async         core reset, active low
   81        ``res_valid``      out    1          ``clk_core``  result word present
   82        ``res_error``      out    1          ``clk_core``  event was malformed
   83-94     ``res_tag``        out    12         ``clk_core``  tag of the event
   95-110    ``res_score``      out    16         ``clk_core``  score, 0 to 32767
   111-114   ``res_trig``       out    4          ``clk_core``  trigger bits
   115       ``clk_reg``        in     1                        register port clock, 100 MHz
   116       ``rst_reg_n``      in     1          async         register port reset, active low
   117       ``reg_req``        in     1          ``clk_reg``   request
   118       ``reg_we``         in     1          ``clk_reg``   write when high, read when low
   119-134   ``reg_addr``       in     16         ``clk_reg``   register address
   135-166   ``reg_wdata``      in     32         ``clk_reg``   write data
   167       ``reg_ack``        out    1          ``clk_reg``   acknowledge
   168-199   ``reg_rdata``      out    32         ``clk_reg``   read data
   200       ``scan_en``        in     1          both          scan shift enable
   201-209   ``scan_in``        in     9          both          chain inputs
   210-218   ``scan_out``       out    9          both          chain outputs
   ========  =================  =====  =========  ============  ===============================

Chains 0 to 7 are clocked by ``clk_core`` and chain 8 by ``clk_reg``. The
chains are stitched in the layout, so in the RTL ``scan_in`` drives nothing
and ``scan_out`` is held low.

.. table:: Port timing, drivers and loads (times from the mean clock arrival at the registers)

   =============================  ================  ================  =====================
   Ports                          Input delay, max  Output delay      Driver or load
   =============================  ================  ================  =====================
   ``obj_*``                      320 ps            none              ``BUFx4_ASAP7_75t_R``
   ``res_*``                      none              400 ps            10 fF
   ``reg_*`` inputs               5 ns              none              ``BUFx4_ASAP7_75t_R``
   ``reg_ack``, ``reg_rdata``     none              5 ns              5 fF
   ``rst_core_n``, ``rst_reg_n``  asynchronous      none              ``BUFx4_ASAP7_75t_R``
   ``scan_en``, ``scan_in``       4 ns (``shift``)  none              ``BUFx4_ASAP7_75t_R``
   ``scan_out``                   none              4 ns (``shift``)  5 fF
   =============================  ================  ================  =====================

Minimum input and output delays are 0. Both clock pins are driven by
``BUFx4_ASAP7_75t_R``.

Object words
------------

An event is a run of object words on consecutive ``clk_core`` cycles, from
a word with ``obj_start`` to a word with ``obj_end``, at most 16 words. The
flags count only with ``obj_valid`` high. The tag is taken from the start
word, and the other words' tags are ignored. There is no backpressure.

Slots follow cycles. If the start word is taken at edge ``t``, the word
taken at edge ``t + s`` is slot ``s``, for ``s`` from 0 to 15. The event is
open from slot 1 until its end word or slot 15, whichever comes first. A
single-word event has ``obj_start`` and ``obj_end`` on the same word.

A start word is accepted when the macro is out of reset, ``ENABLE`` is set,
no event is open, and either no start has been accepted since the core left
reset or at least 280 cycles have passed since the last accepted start
(``t - t_last >= 280``). Any other start word is refused.

.. table:: Words and their outcome

   ============================================  =============================================
   Word                                          Outcome
   ============================================  =============================================
   accepted start                                slot 0 of a new event, ``EVENTS`` counts it
   refused start outside an event                dropped, ``REFUSED`` counts it
   start inside an open event                    refused and counted, its slot is empty, its
                                                 ``obj_end`` is ignored, and the open event is
                                                 malformed
   word with ``obj_valid`` inside an open event  the slot's object, and its ``obj_end`` closes
                                                 the event
   cycle without ``obj_valid`` in an open event  the slot is empty, and the event is malformed
   word outside any event, not a start           dropped, ``STRAY`` counts it
   ============================================  =============================================

An event is malformed when a slot from 1 to its end word is empty or holds
a start, or when slot 15 passes without an end word. The event still closes
at its end word or after slot 15, gives its result at the fixed latency and
is counted once in ``MALFORMED``.

A slot holds an object only if it is slot 0, or its word came with
``obj_valid`` and without ``obj_start`` at or before the end word. Every
other slot is empty, and an empty slot has no effect on the result.

Result word
-----------

Every accepted event produces exactly one result word, 299 cycles after its
start word: if the macro takes the start word at edge ``t`` of
``clk_core``, ``res_valid`` is high in the cycle that a receiver takes at
edge ``t + 299``. ``res_valid`` is high for that one cycle. While it is low,
the other result outputs are low.

.. table:: Result word

   ===============  ==============================================================
   Output           Value
   ===============  ==============================================================
   ``res_tag``      the start word's ``obj_tag``
   ``res_error``    1 if the event was malformed
   ``res_score``    the score of the event's objects, 0 to 32767
   ``res_trig[k]``  ``res_score > THRESHOLD[k]`` (unsigned), and 0 when
                    ``res_error`` is set
   ===============  ==============================================================

Events start at least 280 cycles apart, so the macro takes one event per
280 cycles, ten bunch crossings.

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``:

#. The host sets ``reg_we``, ``reg_addr`` and ``reg_wdata``, then raises
   ``reg_req``, and holds all four until ``reg_ack`` is high.
#. The macro performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
#. The host drops ``reg_req``.
#. The macro drops ``reg_ack``. The host may raise ``reg_req`` again once it
   has seen ``reg_ack`` low.

Counted in ``clk_reg`` edges, ``reg_ack`` rises within 24 of the first edge
that samples ``reg_req`` high, and falls within 4 of the first that samples
it low. When a reset or a stopped clock meets an access, the 24 edges count
from the first edge at which both clocks run and neither side is in reset.
The longest wait is a weight-memory write that waits for a free window.
Reads have no side effects, and a repeated write leaves the same state. An
address outside the map reads as 0, ignores writes and is acknowledged.
Bits that a register does not have read as 0.

Either clock may stop and restart while the other runs, ``clk_reg`` at any
time and ``clk_core`` while no event is in flight. An access then completes
once both run.

Register map
~~~~~~~~~~~~

Addresses count 32-bit words. Signed fields are two's complement and read
back as written.

.. table:: Registers

   =============  ==================  ===========  ==========  =======================================
   Address        Name                Access       Reset       Fields
   =============  ==================  ===========  ==========  =======================================
   0x0000         ``ID``              read         0x5AC00220  [31:16] 0x5AC0, [15:8] revision 2
                                                               (1 in release 1.0), [7:0] ``LANES``
                                                               (32)
   0x0001         ``CONTROL``         read/write   0x00000001  [0] ``ENABLE``: start words may be
                                                               accepted
   0x0002         ``STATUS``          read, W1C    0x00000002  [0] ``CORE_RESET``: a core reset has
                                                               occurred; [1] ``REG_RESET``: a register
                                                               port reset has occurred
   0x0003         ``EVENTS``          read, clear  0           [15:0] accepted events, wrapping
   0x0004         ``REFUSED``         read, clear  0           [15:0] refused starts, saturating
   0x0005         ``MALFORMED``       read, clear  0           [15:0] malformed events, saturating
   0x0006         ``STRAY``           read, clear  0           [15:0] stray words, saturating
   0x0008-0x000B  ``TRIG_COUNT[k]``   read, clear  0           [31:0] result words with
                                                               ``res_trig[k]`` set, wrapping
                                                               (revision 2)
   0x0010-0x0013  ``THRESHOLD[k]``    read/write   0x0000FFFF  [15:0] unsigned
   0x0020         ``SHIFT_Q``         read/write   7           [3:0]
   0x0021         ``SHIFT_K``         read/write   7           [3:0]
   0x0022         ``SHIFT_V``         read/write   7           [3:0]
   0x0023         ``SHIFT_QK``        read/write   7           [3:0]
   0x0024         ``SHIFT_AV``        read/write   7           [3:0]
   0x0025         ``SHIFT_LN``        read/write   6           [3:0]
   0x0026         ``SHIFT_POOL``      read/write   2           [3:0]
   0x0027         ``SHIFT_D1``        read/write   7           [3:0]
   0x0028         ``SHIFT_D2``        read/write   0           [3:0]
   0x0030-0x0037  ``GAMMA[e]``        read/write   0x40        [7:0] signed
   0x0038-0x003F  ``BETA[e]``         read/write   0           [7:0] signed
   0x0040-0x004F  ``BIAS1[k]``        read/write   0           [15:0] signed
   0x0050         ``BIAS2``           read/write   0           [15:0] signed
   0x1000-0x11FF  weight memory       read/write   none        word ``(addr >> 3) mod 64``, bits
                                                               ``32 * (addr mod 8)`` upwards
   0x2000-0x20FF  dense memory        read/write   none        word ``addr mod 256``
   =============  ==================  ===========  ==========  =======================================

W1C means that writing 1 to a bit clears it. A write to a counter clears
it, whatever the data, and a write to ``ID`` is ignored. A read of a
counter returns its whole value of one ``clk_core`` cycle. A counter counts
a word at the second ``clk_core`` edge after the edge that takes it.
``MALFORMED`` counts an event at the second edge after the one that takes
its end word or slot 15, so an event that a core reset drops after that is
still counted. The memories are
not reset, and their contents are unknown until written. The layout of their
words is given in the specification, section Memory layout.

Revision 2 of the map adds the four ``TRIG_COUNT[k]`` counters and sets
the revision field of ``ID`` to 2. Everything else reads as in revision 1.
``TRIG_COUNT[k]`` counts every result word with ``res_valid`` and
``res_trig[k]`` both high, in the cycle in which that word is at the
outputs, so a malformed event, whose trigger bits are clear, is never
counted. At one event per 280 cycles a counter takes over 17 minutes to
wrap, so a host that reads it once a second sees every count.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. table:: Simultaneous requests on one resource

   ====================================================  ===========================================
   Requests                                              Outcome
   ====================================================  ===========================================
   counter clear and count in the same cycle             the clear wins, the count is lost
   (``TRIG_COUNT[k]``: a result word with
   ``res_trig[k]`` set at the outputs in the cycle
   in which the write is performed)
   counter read and count in the same cycle              the read returns the value either before
                                                         or after the count, whole, never a mix of
                                                         the two
   result word during a core reset                       none leaves, since the result outputs are
                                                         held low, and no counter counts
   result word and a register port reset                 the reset clears the counters; a word at
                                                         the outputs in a cycle in which the reset
                                                         is in effect is not counted
   ``STATUS`` clear and a reset setting the same flag    the flag stays set; a ``STATUS`` write waits
                                                         during a core reset like every access, so it
                                                         clears ``CORE_RESET`` only after the reset
   register access to the weight or dense memory and     the sequencer wins; the access starts only
   the sequencer reading that memory                     after a cycle that the sequencer leaves free
                                                         together with the next four (weight) or two
                                                         (dense), and a weight write reads the word
                                                         and writes the merged word three cycles
                                                         later inside that window, so a word is never
                                                         seen half written
   register write of any configuration value or memory   see below
   word while an event is in flight
   core reset and a register access in flight            see section Resets
   ====================================================  ===========================================

An event reads each configuration value and memory word at the cycles given
in the specification, section Configuration reads. For a write whose
acknowledge the host saw before the event's start word, the event uses the
new value. For a write that the host requested after the event's result
word, it uses the old value. For any other write the order is free: each
read point may see either value.

Resets
------

Each reset pin is asynchronous. Assert it for at least three cycles of its
clock (and of ``clk_core`` for ``rst_reg_n``), with the clocks running.
After a reset pin rises, the logic behind it leaves reset at the second
rising edge of its clock. Take edge 0 as the first edge that sees the pin
high: an object word taken at edge 2 or later is seen, and a word at edge 0
or 1 is ignored. The same holds for ``reg_req`` after ``rst_reg_n``.

A reset also takes effect two edges after the pin falls. Counting the first
edge that sees the pin low as edge 0, the logic still runs at edges 0 and 1
and is held in reset from edge 2. At the fall, an object word taken at edge
0 is still seen and counted, and a word taken at edge 1 or later is
ignored. The minimum of three cycles makes sure that it sees at least one
reset edge.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset stops the sequencer, drops every event in flight with its
result, ignores object words while it lasts, and holds the result outputs
low. The first start word after it is accepted whatever the time of the
last start. It keeps the configuration, the counters and the memories, and
sets ``STATUS.CORE_RESET``.

A register access that has not been performed when the core reset comes
waits and is performed once the core leaves reset. None is performed during
it. An access that was performed before the reset is never repeated: its
acknowledge completes as usual, with the read data it had, because the
handshake state and the read-data register are not reset by the core reset.

Register port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

A register port reset abandons the handshake in flight, holds ``reg_ack``
and ``reg_rdata`` low from edge 2 after the pin falls, returns every register to its reset value (which
sets ``STATUS.REG_RESET`` and clears the counters), and leaves the core and
the memories running. It never drops an object word. A memory write is
performed at the edge at which the memory's pin registers take it. A
register port reset in effect in that cycle or earlier drops it, and a
weight write dropped after its read leaves the whole word as it was. An event in flight reads the reset
values from the cycle the reset takes effect, so its result is that of a
mix of old and default configuration.

After the reset the register side takes a request only when it samples
``reg_req`` high with the acknowledge low, so a request held high across
the reset is performed once, as a new request, and a new request never
takes an old acknowledge.

Both resets
~~~~~~~~~~~

At power-up both resets are asserted together. The registers then hold
their reset values and no event is in flight. ``STATUS.CORE_RESET`` is set
in every cycle in which the core is in reset and the registers are not, so
it is set after power-up when the first ``clk_core`` edge that sees
``rst_core_n`` high comes at least one edge after the first that sees
``rst_reg_n`` high, and clear when both are first seen at the same edge.
Release ``rst_core_n`` at least two ``clk_core`` cycles after ``rst_reg_n``
to be sure that the flag is set.
