First synthesis and the group count
===================================

Run: ``make synth`` at commit ``bcf3526`` (the first full RTL with dedicated
normalization multipliers), ORFS on ASAP7, Yosys with ``read_slang``,
``SYNTH_HIERARCHICAL = 1``, ``SYNTH_MINIMUM_KEEP_SIZE = 0``, an empty
``ADDER_MAP_FILE``, ``-noabc``, LVT first with RVT and SLVT, slow corner.

Result
------

Lines from ``synth_stat.txt`` (design hierarchy):

.. code-block:: text

   119778 1.94E+04 sac
        1 6.26E+03   sac_lane_array$sac.u_lanes
        1 3.71E+03   sac_layernorm$sac.u_layernorm
        1 1.91E+03   sac_softmax$sac.u_softmax
        1  635.921   sac_config$sac.u_config
        1  452.971   sac_score$sac.u_score
        1  201.889   sac_sequencer$sac.u_sequencer

.. table:: Area by unit (standard cells, macros left out)

   ===================  ==========  =======
   Unit                 Area (um2)  Share
   ===================  ==========  =======
   lane array           6,260       44%
   normalization        3,710       26%
   softmax              1,910       14%
   memory wrappers      1,130       8%
   configuration        640         5%
   scoring, sequencer,  460         3%
   capture, port
   total                14,110
   ===================  ==========  =======

The netlist has 119,778 cells, five of them macros (5,264 um2). A lane maps
to 844 cells, and each of the 40 requantizers of the lane array to 366.

Decision
--------

``GROUPS = 4`` stays. The count is 2.3 times the plan's estimate of 51,000
placed cells, but the lane array is only 44% of the area, so three groups
would save about 11% and still leave the design twice the estimate. Three
groups would also need a two-word read window and take about 384 cycles an
event, above the 280-cycle interval that a rotation of ten macros needs.
Five groups gain nothing and six need write staging (design review R13).
The estimate was low mainly in the per-lane logic (requantizers and
multiplier trees) and in the normalization, which now has 24 multipliers.
The synthesized count stays within 1.5 times the planned size in the locked
limits (102,000 cells).

What this leaves open
---------------------

The outline is drawn from this area at about 48% (trial), so the die is
larger than the plan's 206 by 103 um. A flat synthesis of the same RTL gave
about 85,000 cells in a separate Yosys run outside the flow; the flow keeps
the hierarchy because it places the lane array's modules better, which was
not measured here.
