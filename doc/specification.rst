Self-attention classifier macro
===============================

The ``sac`` macro is the self-attention object classifier of the Level-1
trigger processor. It is one flat hard macro on ASAP7 with five SRAM macros
and about 104,500 placed standard cells (run ``route-6``), twice the 51,000
first planned. The datapath maps to single-bit cells without the stock
adder cells, as the clock needs, and scan flops, hold buffers at the memory
inputs and timing repair add to the synthesized count. An event of up to 16 objects enters
as 64-bit words, is projected to query, key and value vectors, passes one
attention layer with a softmax per row, and is normalized, pooled and scored
by two dense layers. It leaves as a 16-bit score with four trigger bits, a
fixed number of cycles after its start word.

The trigger rotates bunch crossings over ten of these macros, so a macro
takes one event every ten crossings. The core clock ``clk_core`` runs at
1.122 GHz (28 times the 40.079 MHz crossing clock, period 0.891 ns), and
ten crossings are 280 core cycles. The register port runs on its own
asynchronous clock ``clk_reg`` at 100 MHz.

What is seen at the ports and registers is specified in the interface
specification. This document is the plan: data flow, arithmetic, cycle
table, clocking, floorplan and the sizes and margins behind them.

Data flow
---------

.. table:: Units and resources

   ==========================  =======================  ===========================================
   Step                        Unit                     Resources
   ==========================  =======================  ===========================================
   Capture                     ``sac_input``            port registers, input buffer ``u_ibuf``
   Projection                  ``sac_lane_array``       weight memory ``u_wmem``, one bank
   Query-key                   ``sac_lane_array``       the event's bank, group reduction trees
   Softmax                     ``sac_softmax``          exponent and reciprocal tables
   Value weighting             ``sac_lane_array``       the event's bank, lane accumulators
   Normalization and pooling   ``sac_layernorm``        24 multipliers, reciprocal square root
   Dense layers                ``sac_lane_array``,      dense memory ``u_dmem``
                               ``sac_score``
   Thresholds and result       ``sac_score``            result registers
   Time table                  ``sac_sequencer``        event counters
   Register port               ``sac_regport``,         ``clk_reg`` side, configuration registers
                               ``sac_config``
   ==========================  =======================  ===========================================

A lane is an INT8 by INT8 multiplier with a 24-bit accumulator. The 32 lanes
form four groups of eight (``LANES = 8 * GROUPS``, ``GROUPS = 4``). Lane
``l`` is in group ``g = l / 8`` and handles vector element ``e = l % 8``, so
byte ``l`` of a 256-bit memory word goes to lane ``l``. Each group has a
reduction tree that sums its eight products in one cycle.

Objects are grouped into four classes by slot, ``class = slot / 4``. Slots
follow cycles from the start word (see the interface specification), so
an object's class is fixed by its position in the event. The projection of
an object uses the weights of its class. In a projection block, group ``g``
works on slot ``4g + r`` of round ``r``, whose class is ``g``.

Every event carries a 16-bit valid mask from capture. A slot that holds no
object is written to the input buffer as zeros, so its query, key and value
are zero. Its key gets a zero exponent and stays out of the row maximum and
the sum, and its row stays out of pooling. Nothing stale in the input buffer
reaches a result.

Arithmetic
----------

The Python model in ``model/`` computes every result below bit for bit, and
the RTL matches it. All values are two's complement integers.

Requantization
~~~~~~~~~~~~~~

Every requantization is ``requant(x, s, lo, hi)``: an arithmetic right shift
of ``x`` by ``s`` bits, rounding half to even, then saturation to
``[lo, hi]``. With ``q = floor(x / 2^s)`` and ``r = x - q * 2^s``, the
rounded value is ``q + 1`` when ``r > 2^(s-1)``, ``q + (q mod 2)`` when
``r = 2^(s-1)``, and ``q`` otherwise. A shift of zero saturates only. INT8
means ``[-128, 127]``.

.. table:: Requantization points

   ====  ==========================  ================================  ================  ===========  =======
   Step  Value                       Input                             Shift             Range        Default
   ====  ==========================  ================================  ================  ===========  =======
   1     query ``Q[s][e]``           ``sum_f Wq[c][e][f] * x[s][f]``   ``SHIFT_Q``       INT8         7
   2     key ``K[s][e]``             ``sum_f Wk[c][e][f] * x[s][f]``   ``SHIFT_K``       INT8         7
   3     value ``V[s][e]``           ``sum_f Wv[c][e][f] * x[s][f]``   ``SHIFT_V``       INT8         7
   4     score ``A[i][j]``           ``sum_e Q[i][e] * K[j][e]``       ``SHIFT_QK``      INT8         7
   5     weight ``w[i][j]``          ``E[j] * RECIP[t]``               ``p + 1``         0 to 127     fixed
   6     row output ``o[i][e]``      ``sum_j w[i][j] * V[j][e]``       ``SHIFT_AV``      INT8         7
   7     normalized ``n[i][e]``      ``d[e] * RSQRT[t]``               ``p >> 1``        INT8         fixed
   8     scaled ``y[i][e]``          ``n * GAMMA[e] + BETA[e] * 2^S``  ``SHIFT_LN`` (S)  INT8         6
   9     pooled ``u[e]``             ``sum over valid i of y[i][e]``   ``SHIFT_POOL``    INT8         2
   10    hidden ``h[k]``             ``sum_e D1[k][e]*u[e] + BIAS1``   ``SHIFT_D1``      0 to 127     7
   11    score ``score``             ``sum_k D2[k] * h[k] + BIAS2``    ``SHIFT_D2``      0 to 32767   0
   ====  ==========================  ================================  ================  ===========  =======

The shift registers are four bits wide (0 to 15). In steps 10 and 11 the
saturated value is then passed through ReLU, ``max(0, v)``, with the
saturation bounds of INT8 and INT16. Step 7 keeps its saturation but never
reaches it, because a deviation is at most the square root of 7/8 of the
spread of its row, so ``|n|`` stays at or below 122.

Projection
~~~~~~~~~~

``x[s][f]`` is feature ``f`` of slot ``s`` (byte ``f`` of the object word,
zero for a slot without an object). The class of slot ``s`` is
``c = s / 4``, and ``W?[c][e][f]`` is the weight of class ``c``, element
``e`` and feature ``f`` for the query, key or value matrix.

Query-key and softmax
~~~~~~~~~~~~~~~~~~~~~

For each query row ``i`` the softmax runs over the valid keys ``j``:

#. The row maximum is ``m = max A[i][j]`` over valid ``j``.
#. The index is ``d = min(m - A[i][j], 63)``, and ``E[j] = EXP[d]`` for a
   valid key, 0 otherwise.
#. The sum is ``S = sum_j E[j]``. It lies in 255 to 4080, because the
   maximum key gives 255 and slot 0 is always valid.
#. ``p`` is the position of the leading one of ``S`` (7 to 11), and
   ``t = (S >> (p - 6)) mod 64`` holds the six bits below it.
#. ``w[i][j] = requant(E[j] * RECIP[t], p + 1, 0, 127)``.

``EXP[d] = floor(255 * 2^(-d/8) + 0.5)`` and
``RECIP[t] = floor(2^14 / (64 + t) + 0.5)``, listed in section Fixed tables.

Layer normalization
~~~~~~~~~~~~~~~~~~~

Each row output ``o[i][0..7]`` is normalized without a division:

#. ``sum = sum_e o[e]`` and ``d[e] = 8 * o[e] - sum`` (12 bits).
#. ``var = sum_e d[e]^2`` (26 bits).
#. ``p`` is the position of the leading one of ``var`` (0 when ``var`` is
   0). ``f`` is the five bits below the leading one,
   ``(var >> (p - 5)) mod 32`` for ``p >= 5`` and ``(var << (5 - p)) mod 32``
   otherwise. The table index is ``t = 32 * (p mod 2) + f``.
#. ``n[e] = requant(d[e] * RSQRT[t], p >> 1, -128, 127)``.
#. ``y[e] = requant(n[e] * GAMMA[e] + BETA[e] * 2^SHIFT_LN, SHIFT_LN, -128, 127)``.

``RSQRT[t] = floor(128 / sqrt((1 + f/32) * (1 + p mod 2)) + 0.5)``, so
``n`` is about 45 times the standard score of the element.

Pooling and dense layers
~~~~~~~~~~~~~~~~~~~~~~~~

``u[e]`` sums ``y[i][e]`` over the valid rows ``i`` and is requantized by
``SHIFT_POOL``. The first dense layer gives ``h[k]`` for ``k`` in 0 to 15
from ``u`` with weights ``D1[k][e]`` and the 16-bit bias ``BIAS1[k]``. The
second gives ``score`` from ``h`` with weights ``D2[k]`` and ``BIAS2``.
Trigger bit ``k`` is set when ``score > THRESHOLD[k]``, both taken as
unsigned 16-bit numbers, and the event is well formed.

Memory layout
~~~~~~~~~~~~~

.. table:: Memory words

   ==========  ==================  ===========================================================
   Memory      Word                Contents
   ==========  ==================  ===========================================================
   ``u_wmem``  ``8 * m + f``       byte ``8c + e`` is ``W[c][m][e][f]``, matrix ``m`` 0 query,
                                   1 key, 2 value; words 24 to 63 unused
   bank        ``4 * m + r``       byte group ``g`` (bytes ``8g`` to ``8g + 7``) is the vector
                                   of slot ``4g + r`` for matrix ``m``; words 12 to 63 unused
   ``u_dmem``  ``w`` (0 to 31)     byte ``b`` is ``D1[w / 2][4 * (w mod 2) + b]``
   ``u_dmem``  ``32 + v``          byte ``b`` is ``D2[4v + b]`` for ``v`` 0 to 3; words 36 to 255
                                   unused
   ``u_ibuf``  ``16 * n + s``      the object word of slot ``s`` of the event with buffer
                                   slot ``n`` (accepted events counted modulo 4)
   ==========  ==================  ===========================================================

Bank 0 holds the vectors of events with an even count, bank 1 those with an
odd count.

Fixed tables
------------

.. table:: Exponent table EXP, index 0 to 63 in rows of eight

   ===  ===  ===  ===  ===  ===  ===  ===
   255  234  214  197  180  165  152  139
   128  117  107   98   90   83   76   70
    64   58   54   49   45   41   38   35
    32   29   27   25   23   21   19   17
    16   15   13   12   11   10    9    9
     8    7    7    6    6    5    5    4
     4    4    3    3    3    3    2    2
     2    2    2    2    1    1    1    1
   ===  ===  ===  ===  ===  ===  ===  ===

.. table:: Reciprocal table RECIP, index 0 to 63 in rows of eight

   ===  ===  ===  ===  ===  ===  ===  ===
   256  252  248  245  241  237  234  231
   228  224  221  218  216  213  210  207
   205  202  200  197  195  193  191  188
   186  184  182  180  178  176  174  172
   171  169  167  165  164  162  161  159
   158  156  155  153  152  150  149  148
   146  145  144  142  141  140  139  138
   137  135  134  133  132  131  130  129
   ===  ===  ===  ===  ===  ===  ===  ===

.. table:: Reciprocal square root table RSQRT, index 0 to 63 in rows of eight

   ===  ===  ===  ===  ===  ===  ===  ===
   128  126  124  122  121  119  117  116
   114  113  112  110  109  108  107  106
   105  103  102  101  100   99   99   98
    97   96   95   94   93   93   92   91
    91   89   88   87   85   84   83   82
    81   80   79   78   77   76   75   75
    74   73   72   72   71   70   70   69
    68   68   67   67   66   66   65   65
   ===  ===  ===  ===  ===  ===  ===  ===

The model generates these tables, and its unit tests compare them and the
tables in the RTL with the formulas above.

Cycle table
-----------

The sequencer runs one fixed time table from each accepted start word. Cycle
numbers below are the rising edges of ``clk_core`` at which a register or
memory takes the value, counted from edge ``t`` at which the port register
takes the start word. ``P = t + 17`` is the first weight read of projection.
A memory read at edge ``c`` has its data in the read register beside the
macro at ``c + 1`` and in the lane operand registers at ``c + 2``.

Capture
~~~~~~~

Slot ``s`` is in the port register at ``t + s``, in the input buffer's
write register at ``t + s + 1`` and written at ``t + s + 2``. All 16 slots
are written, invalid ones as zeros, so slot 15 is written at ``t + 17``.

Projection
~~~~~~~~~~

Twelve blocks of eight cycles run in the order query 0, key 0, query 1,
key 1, query 2, key 2, query 3, key 3, value 0, value 1, value 2, value 3
(matrix and round). Values come last so that their final word can wait for
a free bank cycle while the keys are already being read. The value 3 word
waits in the requantization register and passes the bank write register
at ``S_0 + 15``.

.. table:: Projection block ``j`` (0 to 11), feature ``f`` (0 to 7)

   ============================  ===================================
   Edge                          Step
   ============================  ===================================
   ``P + 8j + f``                weight memory reads word ``8m + f``
   ``P + 8j + f + 2``            weight and feature operands
   ``P + 8j + f + 3``            product register
   ``P + 8j + f + 4``            accumulator (feature 0 loads it)
   ``P + 8j + 12``               requantization register
   ``P + 8j + 13``               bank write register
   ``P + 8j + 14``               bank write (value 3 waits, below)
   ============================  ===================================

Each round's four object words (slots ``r``, ``4 + r``, ``8 + r``,
``12 + r``) are read from the input buffer at edges ``H - 6`` to ``H - 3``,
pass the read register and a staging register, and enter the holding
register at edge ``H``, which feeds the feature operands. ``H`` is
``P + 1``, ``P + 17``, ``P + 33`` and ``P + 49`` for the query and key
rounds, and ``P + 65``, ``P + 73``, ``P + 81`` and ``P + 89`` for the value
blocks. Round 0 thus reads slot 12 at ``t + 15``, one edge after it is
written.

Query-key and value weighting
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two passes run in four bursts ``b`` of 34 cycles from
``S_b = P + 96 + 34b``. Burst ``b`` uses query word ``b``, whose four
queries are rows ``k`` = 0 to 3 for slots ``4k + b``.

.. table:: Burst ``b``, row ``k``

   =======================  =================================================
   Edge                     Step
   =======================  =================================================
   ``S_b + 4k + r``         bank reads key word ``r`` (r = 0 to 3)
   ``S_b + 4k + r + 3``     product register
   ``S_b + 4k + r + 4``     group sums, four scores
   ``S_b + 4k + r + 5``     score requantized into the softmax input register
   ``S_b + 16``             burst 0: bank writes the value 3 word
   ``S_b + 17``             bank reads query word ``b + 1`` (bursts 0 to 2)
   ``S_b + 4k + 18 + r``    bank reads value word ``r``
   ``S_b + 4k + 20 + r``    value and weight operands
   ``S_b + 4k + 22 + r``    lane accumulator (r = 0 loads it)
   ``S_b + 4k + 26``        sum across the four groups
   ``S_b + 4k + 27``        row output requantized
   =======================  =================================================

Query word 0 is read at ``P + 95``, in a bank cycle between projection
writes, and reaches the query register at ``P + 97``. The free cycle at
``S_b + 16`` is idle in bursts 1 to 3, so that every burst keeps one
spacing and the softmax one schedule.

Softmax
~~~~~~~

The last score of row ``k`` reaches the softmax input register at
``e = S_b + 4k + 8``, and the row's first weight must be in the weight
register at the value-weighting input at ``e + 11``, within the bound of
12 cycles. The softmax accepts a row every four cycles and keeps at most
two rows in its pipeline.

.. table:: Softmax stages after the row's last score

   ==========  ============================================================
   Edge        Work
   ==========  ============================================================
   ``e + 1``   four-input maximum of the last quad
   ``e + 2``   running maximum of the row
   ``e + 3``   subtract and clamp to a 6-bit index
   ``e + 4``   exponent table lookup, invalid keys forced to zero
   ``e + 5``   sum tree, 16 to 4
   ``e + 6``   sum tree, 4 to 1
   ``e + 7``   leading-one detection
   ``e + 8``   reciprocal table lookup
   ``e + 9``   multiply
   ``e + 10``  round and saturate to a weight
   ``e + 11``  weight register, held for the row's four value reads
   ==========  ============================================================

Normalization and pooling
~~~~~~~~~~~~~~~~~~~~~~~~~

With ``a = S_b + 4k + 18`` the first value read of a row, the row output is
ready at ``a + 9``. Each of the three products of an element has its own
multiplier, sized to its operands: the square of the deviation at
``a + 11``, the deviation times the table value at ``a + 14`` and the gain
at ``a + 16``. A row enters every four cycles, so every stage holds one row
at a time.

.. table:: Normalization stages

   ==========  =============================================
   Edge        Work
   ==========  =============================================
   ``a + 10``  row sum and deviations ``d``
   ``a + 11``  squares, summed by four in carry-save form
   ``a + 12``  variance
   ``a + 13``  leading one and reciprocal square root lookup
   ``a + 14``  deviation times table value
   ``a + 15``  normalized value ``n``
   ``a + 16``  gain and offset
   ``a + 17``  scaled value ``y``
   ``a + 18``  pooling accumulator (valid rows only)
   ==========  =============================================

The last row has ``a = P + 228``, so the pooled sum is complete at
``P + 246`` and the requantized ``u`` at ``P + 247``.

Dense layers and result
~~~~~~~~~~~~~~~~~~~~~~~

The first layer runs in four rounds. In round ``q`` lane ``(g, e)`` holds
``D1[4q + g][e]``, loaded from eight dense words, and ``u[e]``, and group
``g`` sums ``h[4q + g]``.

.. table:: Dense layers

   ========================  =================================================
   Edge                      Step
   ========================  =================================================
   ``P + 239 + w``           dense memory reads word ``w`` (0 to 35)
   ``P + 248``               ``u`` in the feature operands
   ``P + 249 + 8q``          round ``q`` product register (q = 0 to 3)
   ``P + 250 + 8q``          round ``q`` group sums
   ``P + 251 + 8q``          bias, requantization and ReLU into ``h``
   ``P + 276``               ``h`` in the feature operands of lanes 0 to 15
   ``P + 277``               product register
   ``P + 278``               group sums of groups 0 and 1
   ``P + 279``               sum and ``BIAS2``
   ``P + 280``               requantization and ReLU into the score register
   ``P + 281``               thresholds, result output register
   ========================  =================================================

A round's eight words enter the weight operands of lanes ``4w`` to
``4w + 3`` (word ``w`` of the round) at ``P + 241 + w``, and the next round
may overwrite them from the edge at which the previous round's product is
taken. Words 32 to 35 go to lanes 0 to 15.

The result word is in the output register at ``P + 281 = t + 298``, so a
receiver that takes the start word at edge ``t`` takes the result at edge
``t + 299``. The latency is 299 cycles for every event, against the bound of
560.

Span and interval
~~~~~~~~~~~~~~~~~

The lane operand registers are busy from ``P + 2`` to ``P + 276``, a span of
275 cycles, and the accumulators from ``P + 4`` to ``P + 235``. The next
event's projection cannot start before ``P + 280``, so its first operand at
``P + 282`` never meets the previous event. The weight memory is read from
``P`` to ``P + 95``, the dense memory from ``P + 239`` to ``P + 274``, and the
input buffer from ``P - 5`` to ``P + 86``. The spare is five cycles, and the
event interval is 280 cycles.

Register access to the memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer raises ``weight_memory_free`` in a cycle in which it presents
no weight-memory request and will present none in the next four cycles.
``dense_memory_free`` promises the same over the next two. A register
access to a memory starts at the edge ``k`` that sees its free signal high,
and the macro reads at ``c = k + 2``. A read loads the read-data holding
register at ``c + 2``. A weight write merges its part into the word in the
read register at ``c + 1``, the pin registers take the merged word at
``c + 2``, and the macro writes it at ``c + 3``. The sequencer's next request
reaches the macro at ``k + 6`` or later. A memory request presented before
edge ``n`` is in the wrapper's pin registers at ``n``, and the macro takes
it at ``n + 1``.

Configuration reads
~~~~~~~~~~~~~~~~~~~

.. table:: Cycles at which an event reads its configuration

   =============================================  ==========================
   Value                                          Edges from ``t``
   =============================================  ==========================
   ``ENABLE``                                     ``t``
   weight memory                                  ``t + 17`` to ``t + 112``
   ``SHIFT_Q``, ``SHIFT_K``, ``SHIFT_V``          ``t + 29`` to ``t + 117``
   ``SHIFT_QK``                                   ``t + 118`` to ``t + 235``
   ``SHIFT_AV``                                   ``t + 140`` to ``t + 254``
   ``GAMMA``, ``BETA``, ``SHIFT_LN``              ``t + 147`` to ``t + 262``
   ``SHIFT_POOL``                                 ``t + 264``
   dense memory                                   ``t + 256`` to ``t + 291``
   ``BIAS1``                                      ``t + 267`` to ``t + 291``
   ``SHIFT_D1``                                   ``t + 268`` to ``t + 292``
   ``BIAS2``                                      ``t + 296``
   ``SHIFT_D2``                                   ``t + 297``
   ``THRESHOLD``                                  ``t + 298``
   =============================================  ==========================

Clocks and resets
-----------------

``clk_core`` and ``clk_reg`` come from pins and are asynchronous to each
other. In the ``shift`` mode both run at 10 ns with ``scan_en`` held high.
Each reset pin passes a two-stage reset synchronizer on each clock that it
resets. The synchronizer's stages are plain flops that sample the pin, so
its output follows the pin two edges late on both the fall and the rise. Every register resets synchronously, because no ASAP7 scan flop has
an asynchronous reset.

.. table:: Reset domains

   ==========================  ====================  =================================================
   Logic                       Clock                 Reset
   ==========================  ====================  =================================================
   capture, sequencer, lanes,  ``clk_core``          ``rst_core_n``
   softmax, scoring, results
   configuration, counters,    ``clk_core``          ``rst_reg_n``, through a ``clk_core`` synchronizer
   core side of the handshake
   register side of the port   ``clk_reg``           ``rst_reg_n``
   read-data holding register  ``clk_core``          none
   memory wrapper pin and      ``clk_core``          none; their request bits follow requests that
   read registers                                    are reset where they are made
   memories                                          none
   ==========================  ====================  =================================================

The configuration belongs to the register domain, so a core reset keeps it,
as it keeps the memories. The crossings are the request and acknowledge
levels of the register port, each through a two-stage ``sac_sync``, the
address, data and direction that the handshake holds stable, the read-data
holding register, and the two resets. Each crossing path is bounded in the constraints by one core period
with ``set_max_delay -ignore_clock_latency`` and has no hold check.

Clock gates (``sac_clock_gate``, an ASAP7 integrated clock gate whose test
enable is ``scan_en``) serve each lane group, each memory clock pin, and
the input buffer's write and read clocks.

Clock tree
~~~~~~~~~~

Each clock has one tree from its pin, built of LVT buffers of drive 8 and
12 and routed on M4 to M7. Its wires are estimated with the resistance and
capacitance of M5 while it is built and repaired. The clock gates are
swapped for the LVT gate of drive 4 before the tree is built, because the
smallest gate took 175 ps at the slow corner to drive a memory clock pin.

The four lane-group gates are sinks of the ``clk_core`` tree, and each
drives a tree of its own to the 428 registers of its group. The tree
builder balances the gates against the other registers.

The six memory clock gates (one on each memory clock pin, two on the input
buffer) are taken off the clock while the tree is built, because the tree
builder would put them on a separate tree and clocked the memories about
370 ps after their registers in a trial. After the tree is built, each
memory gate is joined to the net three buffer levels above the register
leaf nearest to it. The memory is then clocked before its own read and
write registers, which eases its 50 ps hold time on the inputs. The read
path has a whole cycle from the memory to its read register, and the write
registers stand beside the memory's pins, so the early clock costs no setup
margin that is needed.

After the tree, the constraints are read again so that the port budgets are
measured from the registers' mean clock arrival, and setup and hold are
repaired at both corners.

Timing budget
-------------

At the slow corner (SS, 0.63 V, 100 C) with 5% on-chip variation and 27 ps
of setup uncertainty, about 740 ps of each 891 ps cycle remain for logic and
wire after clock-to-output and setup. Every memory read is registered beside
the macro's data pins, and every write comes from a register beside them.
The access time of 218 ps then leaves a whole cycle for the wire from the
read register to the lanes. No stage holds both a multiplier and an adder of
more than two inputs.

Floorplan
---------

The die is a 2:1 rectangle with its long side south, and every pin is on the
south edge. Utilization counts standard cells (taps included, filler and
decap left out) and macros over the core area, measured on the routed
database, and must be 54% within half a point. The floorplan script sizes the
die from the synthesized cell area. From synthesis to the routed database
the cell area grows by the scan swap of every flop (SDFHx1 is 0.27 um wider
than DFFHQNx1) and by the clock tree, buffers, hold repair and taps, which
came to 9.03% of the synthesized area in run ``cts-9`` (1,016 um2). The
units synthesized flat need more sizing at placement than the fully
hierarchical netlist of run ``route-2`` did (3.64%).
The script adds the same to the synthesized area, adds the 5,253.5 um2 of
memories, and draws the core at 54% of the sum. The core is 2.16 um inside
the die on every side, and its height is a whole number of rows. The
synthesized netlist of run ``synth-4`` has 11,245 um2 of cells and 7,954
flops, which gives 12,840 um2 of routed cells, a die of 265.14 by 132.57 um
(35,149 um2) and a core of 260.82 by 128.25 um.

.. table:: Regions

   =====================  =====================================================
   Region                 Contents
   =====================  =====================================================
   south band             port registers in pin order
   north-west             ``u_wmem``, pins facing east
   west, below it         ``u_dmem`` at the column's east side, pins facing east
   south-west             ``u_ibuf`` beside the object input registers
   east edge              ``u_bank1`` over ``u_bank0``, pins facing west
   centre                 the lane array, lanes stacked in lane order
   south centre           softmax, normalization and scoring
   south-east             register port, synchronizers, configuration
   =====================  =====================================================

Stacked memories keep two rows (0.54 um) apart, because the lowest data pin
of each memory lies 48 nm above its edge and the memory below carries M4
obstruction up to its own edge.

A placement script puts three kinds of register in bit-ordered slices: the
memory read and write registers in bands along their macro's data pins, the
lane operand and accumulator registers in bands on the lane pitch in lane
order, and the port registers along the south edge in pin order. A second
script confirms after placement and after routing that every sliced
register stays in its band in monotonic bit order.

Power grid
----------

Signals use M1 to M7, and M8 and M9 carry only the supply. The grid is a
mesh of vertical M9 straps and horizontal M8 straps, fed from the chip's
bumps, with the M1 and M2 rails joined to it by stacked vias.

The grid is sized from the current. On the workload the macro takes 48.1 mW
(run ``signoff-4``), each memory counted at 2 mW, which is 68.7 mA on each
net at 0.7 V. The bumps are 16 um pads on a 50 um grid, alternating between
the nets, so the 265 by 133 um die sits under a 5 by 3 array with 8 VDD and 7
VSS bumps, at most 9.8 mA each. The limit of 3% is 21 mV on each net. Sign-off
takes 0.401 ohm a square for M8 and M9, 6.3 ohm for a V8 cut, 8.2 ohm for V6
and V7, 11.8 ohm for V4 and V5, and 17.2 ohm for V1 to V3.

.. table:: Mesh

   ======  =========  ========  ==================  ===========================
   Layer   Width      Pitch     Sheet of one net    Joined by
   ======  =========  ========  ==================  ===========================
   M9      1.2 um     5.4 um    1.80 ohm a square   bumps, M8 straps, stacks
   M8      0.4 um     1.62 um   1.62 ohm a square   every crossing M9 strap
   M2      18 nm      0.54 um   46 ohm/um a rail    a stack at every M9 strap
   ======  =========  ========  ==================  ===========================

Each net's M9 straps repeat every 5.4 um and the two nets alternate every 2.7
um, so each bump pad covers three straps of its net. With the M8 straps, the
two layers spread a bump's current as a sheet of about 1.7 ohm a square, so
the drop across the 50 um bump cell is a few millivolts. The M8 straps lie on
every third rail of their net (every sixth rail of the row grid) and are 0.4
um wide, so they cover that rail's stacks and clear the stacks of the rails
on either side by 0.05 um. pdngen stops on M8 straps over the rows
(PDN-0179), so ``flow/power_mesh.tcl`` draws them after pdngen, from the
rails and straps that it finds, and adds two more rows of M8 to M9 cuts at
each crossing, six cuts in all (1.05 ohm). The straps end at the memories'
halos, where the rails end.

A rail reaches its net's M9 strap through a stack two cuts wide at every
crossing (40 ohm). Each stack feeds 5.4 um of rail, about 4 uA, so rails and
stacks add less than 0.5 mV. The cuts of every stack stand 0.114 um apart,
above the deck's V6 and V7 spacing of 45 nm and V8 spacing of 57 nm. The via
generator gives one pitch to every layer of a stack, so the rail stacks stay
two cuts wide: four cuts made 0.36 um pads on M3 to M7 under every strap and
quadrupled the detailed routing time in run ``route-1``. A rail stack takes
a pad of about 0.15 um on each of M3 to M7 under the middle of each strap,
which is 4 of every 75 M3 tracks, 3 of 56 on M5 and 3 of 42 on M7, and one
M4 and one M6 track on the rail's line.

Each memory's M4 supply pins join every M9 strap that crosses them through a
stack four cuts wide (11.6 ohm). ``u_ibuf`` is 8.36 um wide and has a single
VDD strap over it: its 18 VDD pins reach that strap through 0.64 ohm of
stacks, about 1.8 mV at 2.86 mA. To share that current with the mesh beside
the memory, a 0.3 um M8 strap lies over every second supply pin of each net
and runs through the halo to the first strap of its net on either side,
where it gets two rows of cuts. The pins of the two nets stand 0.384 um
apart, which sets the width, and the straps sit on the pins, so they clear
the other net's stacks. The memory grid itself has no M8 straps of its own,
because its 1.6 um straps took the place of the other net's stacks (run
``route-2``: 4 stacks on the 18 VDD pins of ``u_ibuf``). Over a memory the
four-cut stacks take about 0.37 um of M5 and M7 under each strap.

Test
----

Scan is full, with eight chains on ``clk_core`` and one on ``clk_reg``,
stitched by location after global placement. ASAP7 has no scan twin of
``DFFHQx4``, so synthesis keeps to ``DFFHQN`` cells and the flow swaps them
for ``SDFH`` cells after the floorplan. The chains invert, because ``SDFHx1``
has only ``QN``. No chain ends on a synchronizer's first stage.

Timing sign-off
---------------

The macro is flat: one netlist, one layout and no hardened partition. The
flat timing of the whole macro is therefore the sign-off timing itself, in
each mode (``func``, ``shift``) and at each corner (SS and FF) with the
extracted parasitics. Chip integration reads the macro through its
hand-off views (GDS, LEF, a Liberty model for each corner written in a
session of its own, netlist, SPEF and the two modes' constraints), built by
``make views`` from the final database.

RTL freeze
----------

The RTL is frozen at commit ``5045e3f`` (the last commit that changed
``rtl/``). The two full passes to GDS and the sign-off runs on them have called for
no RTL change so far. A later RTL change needs a reason from a report, a review or
a failing test, named in its commit message.

ECO 1: trigger-rate counters
----------------------------

Revision 2 of the register map adds the four counters ``TRIG_COUNT[k]``
(document *Interface of the self-attention classifier macro*, section
Register map). The change is made as an ECO on the final database of
release 1.0, so the 1.0 RTL, bench and flow scripts stay as they are and
``make`` still rebuilds the 1.0 database exactly. The RTL, model, bench and
case changes are patches in ``eco/trigger_counters/``, which make applies
to a copy of the design in ``build/eco1/src``.

Changed cones
~~~~~~~~~~~~~

The counters sit in ``u_config`` and count on the registers that drive the
result ports (``u_score`` output registers of ``res_valid`` and
``res_trig``), which become inputs of ``u_config``. Two groups of
registers change.

.. table:: Registers of the ECO

   ==========================  =====  ==========================================
   Registers                   Flops  Next-state cone
   ==========================  =====  ==========================================
   ``trigger_count_q[0..3]``   128    new: clear decode of 0x0008 to 0x000B,
                                      register port reset, count condition and a
                                      32-bit increment
   ``read_data_q``             32     four more read inputs, revision 2 in ``ID``
   ==========================  =====  ==========================================

No other register's cone changes by the RTL. The ECO stage does not rely on
this table, and it does not compare the mapped gates either: synthesis maps
unchanged logic differently once the RTL around it changes, and a trial of
the flow's own synthesis marked 4,839 of 7,964 registers as changed by
their gates. The stage compares the function of every register's
next-state cone instead, computed by simulation with the same random values
on the register outputs, ports and memory pins of both syntheses, and
proves the cones that differ. A copied cone stops at every net whose
function already exists in the 1.0 database, so the existing logic is
reused and only the new terms are added. The estimate is 128 scan flops
and about 600 gates (about 100 um2), against the ECO's target of 2,500
cells. Release 1.0 has 54.02% utilization, so the band of 53.5 to 54.5%
leaves about 160 um2 for the ECO and its repair.

Placement, clock and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage reads the 1.0 final database, removes the filler cells and
marks every cell of release 1.0 as locked. The new gates and flops are
created with new instance names, their inputs joined to the existing nets
they reuse, and the changed registers' data pins moved to the new logic.
Gates that then drive nothing are removed, repeatedly, down to the
registers. A new cell starts at the mean position of the pins it connects
to, repeated until the positions settle, which puts the counters next to
the ``u_config`` registers, south-west of the die's centre. The new cells
are then spread over tiles of 5 um, each taking new cells up to a tenth
of its free row area and passing the rest to the nearest tile with room,
because unspread they piled up in a few tiles and detailed routing did
not converge there. Detailed placement legalizes the new cells alone. No
cell of release 1.0 moves.

A 1.0 net that would gain many loads, or a long branch, gets one new buffer
beside its driver instead, so that its 1.0 paths see one more short pin.
This applies first to the result registers, whose outputs feed the
``res_*`` ports against a 400 ps output delay. No electrical repair (slew,
capacitance, fanout) runs in the stage, because ``repair_design`` stops on
the do-not-touch nets of release 1.0 (RSZ-3006). The electrical check of
the ECO's sign-off is therefore open and listed in ``signoff/pending``.

The new flops are scan flops from the start (``SDFH``, like the rest). They
take their clock from new clock buffers, each driven from a ``clk_core``
leaf net that already clocks ``u_config`` registers. Each such leaf gains
one input pin, which delays its 1.0 registers by well under 1 ps, where 16
more flops on a leaf would delay them by 6 to 9 ps at SS against a setup
slack of 5.8 ps. No clock buffer of release 1.0 is added to, moved or
resized, and the new buffers and sinks are listed as exceptions of the
frozen clock tree. The flops join four ``clk_core`` chains that pass
``u_config``, as four runs of 32 in location order, each between two
neighbouring flops of its chain. Each run holds an even number of
inverting flops, so every chain keeps its polarity, and the chains stay
within about 3% of each other in length. Their scan enable comes from new
buffers on the scan-enable net.

Routing and repair
~~~~~~~~~~~~~~~~~~

Routing is incremental. Global routing starts in its incremental mode, the
wires of every net whose pins changed are destroyed (new nets, nets with
added or removed pins), and global routing ends incrementally, so only
those nets get new guides. Detailed routing then runs with the router's
own schedule against the wires that stay. Its first three iterations cut
the whole die into workers of 7 global-route cells, shifted by 0, 2 and 5
cells. A kept wire that reaches a pin with M2 shapes across such a
worker's edge leaves that worker a piece of the net at the pin without an
access point, and the router stops with DRT-1231, so those wires are
destroyed before routing and their nets routed again. If DRT-1231 still
comes, the wire of the named pin's net is destroyed and routing repeated.
Antenna diodes, where needed, join routed nets, and only those nets are
routed again. Filler cells and the supply connections are then added
again.

Setup and hold are repaired on the changed paths only: the cells of
release 1.0 are marked do-not-touch, so repair can size and buffer only
the new cells and nets. The slack of every endpoint of release 1.0 is
compared before and after in both modes at both corners. The stage reports
the cells added, removed and resized, the nets rerouted and its run time.

Timing hazards
~~~~~~~~~~~~~~

The count paths start at the result registers near the result pins and end
at the counters on a new clock branch, so their hold slack depends on the
skew between the two. The read path starts at the counters and ends at
``read_data_q`` on ``u_config``'s leaves. A shift path joins the last flop
before each run to its first new flop and its last new flop to the next,
across the new clock branch. Each of these is timed by the sign-off run in
both modes at both corners, and hold buffers are inserted on any that
misses.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

``signoff/sac_eco1.toml`` includes the same limits as release 1.0 and has
its own targets: no start cell moved, at most 2,500 cells added, at most 5%
of the signal nets rerouted, and setup and hold met in both modes at every
corner. Its frozen table starts from the 1.0 final database and keeps the
ports, pins, pin order, outline, placement and clock tree. Its exceptions
are the 653 start cells that the change removes (gates that drive nothing
after the splice) and the 8 new clock buffers and 128 new flops on the
``clk_core`` tree, under one reason. ``make eco1-frozen-except`` writes
the list from the change stage's database and fails if it differs from
``signoff/sac_eco1_except.toml``, which the configuration includes. Filler
cells are not compared. Equivalence
compares the final netlist with the patched synthesis, and the RTL check
with the patched RTL. ``make signoff`` rebuilds release 1.0, then the ECO,
and runs both configurations and the routed checks on both databases.
