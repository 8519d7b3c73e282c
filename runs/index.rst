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
   place-5    5045e3f     detailed place    -0.1        -0.1        no tree   no route  none   20,213       clock-tree
   cts-2      5045e3f     clock tree        -52.2       -4,554      -412      no route  none   20,467       clock-tree
   cts-3      5045e3f     clock tree        -52.2       -8,145      -195      no route  none   not read     clock-tree
   cts-4      5045e3f     clock tree        -52.2       not read    not read  no route  none   not read     clock-tree
   cts-5      5045e3f     clock tree        -52.7       -7,784      -59.6     no route  none   not read     clock-tree
   cts-6      5045e3f     clock tree        -0.3        -0.3        +9.9      no route  none   not read     clock-tree
   grt-1      5045e3f     global route      -0.65       -1.8        +10.0     0         none   20,622       clock-tree
   place-6    5045e3f     detailed place    -0.04       not read    no tree   no route  none   20,212       first-full-pass
   cts-7      5045e3f     clock tree        -0.42       -0.44       +9.95     no route  none   not read     first-full-pass
   grt-2      5045e3f     global route      -0.05       -0.08       not read  0         none   not read     first-full-pass
   route-1    5045e3f     detailed route    -5.76       -9.22       not read  0         2 M4   not read     first-full-pass
   place-7    5045e3f     detailed place    -0.11       -0.11       no tree   no route  none   20,213       second-full-pass
   cts-8      5045e3f     clock tree        -0.31       -0.31       +9.91     no route  none   20,474       second-full-pass
   grt-3      5045e3f     global route      -0.16       -0.2        not read  0         none   20,622       second-full-pass
   route-2    5045e3f     detailed route    not read    not read    not read  0         2 M4   not read     second-full-pass
   eco-1      5045e3f     change, stopped   not read    not read    +0.63     0         none   not read     second-full-pass
   eco-2      5045e3f     change            +9.52       0           +0.63     0         lost   not read     second-full-pass
   eco-3      5045e3f     change            +9.52       0           +0.63     0         2 M4   20,511       second-full-pass
   synth-4    5045e3f     synthesis         not timed   not timed   no tree   no route  none   16,367       third-full-pass
   place-8    5045e3f     detailed place    +0.018      0           no tree   no route  none   17,728       third-full-pass
   cts-9      5045e3f     clock tree        0.00        0           +10.0     no route  none   18,074       third-full-pass
   place-10   5045e3f     detailed place    +0.001      0           no tree   no route  none   not read     third-full-pass
   cts-11     5045e3f     clock tree        -0.49       -0.79       +9.88     no route  none   not read     third-full-pass
   grt-5      5045e3f     global route      +0.074      0           +10.02    0         none   not read     third-full-pass
   route-3    5045e3f     detailed, failed  not read    not read    not read  0         stop   not read     third-full-pass
   route-4    5045e3f     detailed route    not read    not read    not read  0         0      not read     third-full-pass
   eco-4      5045e3f     change (swaps)    -6.47       not read    +5.48     0         0      17,965       third-full-pass
   synth-5    5045e3f     synthesis         not timed   not timed   no tree   no route  none   16,367       fourth-full-pass
   place-11   5045e3f     detailed place    -0.45       -0.94       no tree   no route  none   not read     fourth-full-pass
   cts-12     5045e3f     clock tree        -0.23       -0.23       not read  no route  none   not read     fourth-full-pass
   grt-6      5045e3f     global route      -3.73       -17.03      not read  0         none   not read     fourth-full-pass
   route-5    5045e3f     detailed route    not read    not read    not read  0         0      not read     fourth-full-pass
   eco-5      5045e3f     change (swaps)    +0.04       0           +22.58    0         0      not read     fourth-full-pass
   synth-6    5045e3f     synthesis         not timed   not timed   no tree   no route  none   16,367       fifth-full-pass
   place-12   5045e3f     detailed place    -0.45       -0.94       no tree   no route  none   not read     fifth-full-pass
   cts-13     5045e3f     clock tree        -0.23       -0.23       +9.92     no route  none   not read     fifth-full-pass
   grt-7      5045e3f     global route      -3.73       -17.03      not read  0         none   not read     fifth-full-pass
   route-6    5045e3f     detailed route    -20.82      not read    +4.40     0         0      not read     fifth-full-pass
   eco-6      5045e3f     change (swaps)    +5.76       0           +4.40     0         0      17,979       fifth-full-pass
   route-7    5045e3f     detailed route    -20.82      not read    +4.40     0         0      not read     eco1-first
   eco-7      5045e3f     change (swaps)    +5.76       0           +4.40     0         0      not read     eco1-first
   eco1-1     5045e3f     ECO, stopped      -4.17 est.  not read    +7.20     not read  none   not read     eco1-first
   eco1-2     5045e3f     ECO, stopped      -4.17 est.  not read    +7.20     not read  none   not read     eco1-first
   eco1-3     5045e3f     ECO, stopped      -4.17 est.  not read    +7.20     not read  none   not read     eco1-route
   eco1-4     5045e3f     ECO, stopped      -4.17 est.  not read    +7.20     not read  12179  not read     eco1-route
   eco1-5     5045e3f     ECO, stopped      -4.17 est.  not read    +7.20     not read  16077  not read     eco1-route
   eco1-6     5045e3f     ECO, stopped      -4.17 est.  not read    +7.20     not read  18529  not read     eco1-route
   eco1-7     5045e3f     ECO, stopped      -4.17 est.  not read    +7.20     not read  1855   not read     eco1-route
   eco1-8     5045e3f     ECO, stopped      -4.30 est.  not read    +6.97     not read  2798   not read     eco1-route
   route-8    5045e3f     detailed route    -20.82      not read    +4.40     0         0      not read     eco1-route
   eco-8      5045e3f     change (swaps)    +5.76       0           +4.40     0         0      not read     eco1-route
   eco1-9     5045e3f     ECO change only   -4.30 est.  not read    +6.97     not read  none   not read     eco1-route
   route-9    5045e3f     detailed route    -20.82      not read    +4.40     0         0      not read     eco1-route
   eco-9      5045e3f     change (swaps)    +5.76       0           +4.40     0         0      not read     eco1-route
   eco1-10    5045e3f     ECO routed        -51.81      -532.6      +2.46     not read  0      18,120       eco1-route
   =========  ==========  ================  ==========  ==========  ========  ========  =====  ===========  =================================

Area is the flow's design area (standard cells and macros); for ``eco-3``
it is the sign-off run's cell and macro area. The ECO rows give the change
stage's slack after extraction; ``eco-2`` wrote a database without the
router's patch wires ("lost"). Runs
``cts-1`` and ``cts-5`` were stopped in repair, and runs ``cts-2`` to
``cts-4`` were trials of the tree alone on a copy of run ``place-4``, with
slack read before repair. The RTL commit is the last commit that changed
the RTL; the flow scripts of each run are those of the commits named in its
record. Runs ``synth-7`` to ``grt-8``, which lead to ``route-7``, rebuilt
release 1.0 from an empty build folder and gave the same hold buffers (654
and 45) and the same 86 flavour swaps as ``synth-6`` to ``grt-7``; runs
``synth-8`` to ``grt-9``, which lead to ``route-8``, did so again on a new
machine, and their views equal the committed ones, as did ``synth-9`` to
``grt-10``, which lead to ``route-9``, on another one. Row ``eco1-10``
gives the figures of the ECO's sign-off run ``signoff-12``, and its area
is that run's cell and macro area. The ECO
rows give the ECO stage's own estimates on the patched RTL's cones (the RTL
commit is the release's; the patches are in ``eco/``). For ``eco1-4`` to
``eco1-6`` the DRC column is the detailed router's count of violations in
its first pass (at 90% for ``eco1-4`` and ``eco1-5``, at the end for
``eco1-6``), and for ``eco1-7`` and ``eco1-8`` its count after the last iteration that ended; none of them
reached the end of its repair passes.
