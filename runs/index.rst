Runs
====

Each row is one run of the flow or of a stage of it. WNS and TNS are setup
figures at the slow corner. Hold is not judged before the clock tree.
Records of the runs that decided something are beside this table.

.. table:: Runs

   =========  ==========  ================  ==========  ==========  ========  ========  =====  ===========  =================================
   Run        RTL commit  Stage reached     WNS (ps)    TNS (ps)    Hold      Overflow  DRC    Area (um2)   Record
   =========  ==========  ================  ==========  ==========  ========  ========  =====  ===========  =================================
   synth-1    bcf3526     synthesis         not timed   not timed   no tree   no route  none   19,376       first-synthesis
   place-2    bcf3526     detailed place    -12.5       -555        no tree   no route  none   20,237       placement-first
   place-3    bcf3526     detailed place    -0.2        -0.7        no tree   no route  none   not read     placement-first
   cts-1      bcf3526     clock tree        -44.9       -16,028     not read  no route  none   not read     cts-trial
   place-4    469550e     detailed place    -0.1        -0.2        no tree   no route  none   20,197       placement-ci
   =========  ==========  ================  ==========  ==========  ========  ========  =====  ===========  =================================

Area is the flow's design area (standard cells and macros). Run ``cts-1``
was stopped in repair. No run has reached routing.
