Diagonal edges in both template revisions
=========================================

The ECO revision takes template bit ``t4`` from ``(x+2, y-1)`` instead of
``(x-2, y)``, so that a mask edge that crosses rows at an angle is seen one
row ahead. We measured its effect with the directed case ``diagonal_edges``,
which both case sets hold (``tests/cases/diagonal_edges`` and
``tests/cases/eco/diagonal_edges``).

The case codes two stripes of eight rows with keep set. Each lane holds
eight shapes across its stripe, with edge pixels dosed in gray by the part
of the pixel they cover:

====  ===================================================
lane  edges, in pixels per row
====  ===================================================
0     both edges move right by 1 (45 degrees)
1     both edges move left by 1 (45 degrees)
2     the left edge moves left by 0.5, the right edge right by 0.5
3     the left edge moves right by 2, the right edge left by 2
====  ===================================================

Results
-------

The sizes are the model's segment bytes, summed over the lane's two
segments. The decisions are the same in both revisions, because the
template only selects the context. We ran::

    python3 tests/gen_cases.py --check diagonal_edges workload

at ``03a5751``, which prints for each revision::

    base revision, tests/cases
    diagonal_edges   4096 beats ( 16 rows),    8 segments,   47 operations, decisions [8616, 7632, 7932, 8119], bytes [392, 362, 381, 375]
    eco revision, tests/cases/eco
    diagonal_edges   4096 beats ( 16 rows),    8 segments,   47 operations, decisions [8616, 7632, 7932, 8119], bytes [390, 332, 385, 319]

=============================  =========  ==========  =========  ==========
case                           decisions  base bytes  ECO bytes  change
=============================  =========  ==========  =========  ==========
``diagonal_edges`` lane 0      8,616      392         390        -0.5%
``diagonal_edges`` lane 1      7,632      362         332        -8.3%
``diagonal_edges`` lane 2      7,932      381         385        +1.0%
``diagonal_edges`` lane 3      8,119      375         319        -14.9%
``diagonal_edges``, all lanes  32,299     1,510       1,426      -5.6%
``workload``, all lanes        24,224     1,127       1,098      -2.6%
=============================  =========  ==========  =========  ==========

The revision gains most where edges move left or by two pixels a row. Edges
that move right by one pixel a row code about the same, and the widening
shapes of lane 2 code slightly worse.

Bench runs
----------

The top bench checks every link word against these segments. Both
revisions pass the case on their own RTL, each run in a scratch sign-off
configuration of its own with ``--only design,bench`` and one bench run:

========  ==============================  ===================  ===========
revision  RTL and cases                   bench                link words
========  ==============================  ===================  ===========
base      ``rtl/``, ``tests/cases``       ``BENCH PASS``       579
ECO       ``build/eco/rtl``,              ``BENCH PASS``       546
          ``tests/cases/eco``
========  ==============================  ===================  ===========

Both runs take 9,955 clock cycles. They were made with the bench and cases
of ``2b63a0e``, before the bench checked that the counters stand still.

What was not checked
--------------------

The bench has twelve runs in ``design.json`` and in
``designs/blic_eco.json``, the most that sign-off takes, so
``diagonal_edges`` is in neither run list and no sign-off configuration
runs it, so it adds nothing to coverage or mutants. The sizes are for this
one image.
