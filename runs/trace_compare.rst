Lane port traces against the trial RTL
======================================

Every lane port must stay cycle-exact on the sustained workload after the
trial netlist. The RTL of that netlist is tagged ``trial-rtl``. We compare
the current RTL with it by running the ``workload`` case of the top-level
bench on both and recording each lane's ports at every rising edge of ``clk``.

How it runs
-----------

``make traces`` (``mk/trace.mk``) calls ``tests/trace/compare_traces.py``
twice, once for each revision, and fails if either comparison fails.
The script checks out both git revisions as worktrees, builds each with its
own ``design.json`` file list and SRAM and clock gate models, and removes the
worktrees again. Both builds take the bench (``tb/blic_tb.sv``), the cases
and the trace top (``tests/trace/blic_trace.sv``) from the work tree, so the
stimulus is the same. The trace top instantiates the bench and writes
``laneK.trace`` for each side, one line per edge with the 20 lane ports
(``rst_n`` to ``scan_out``, ``clk`` aside). Both runs must end with
``BENCH PASS``. Registers start at zero in both builds, so the edges before
reset also compare.

===============  =========================================  ====================
target           sides and cases                            folder
===============  =========================================  ====================
``traces-base``  ``HEAD`` against ``e123fee``, base         ``build/trace/base``
                 ``workload``
``traces-eco``   both sides with ``eco/template_t4.patch``  ``build/trace/eco``
                 applied to a copy of their ``rtl/``,
                 ``tests/cases/eco/workload``
===============  =========================================  ====================

The revision is compared this way because its code ports differ from the
trial RTL wherever ``(x-2, y)`` and ``(x+2, y-1)`` differ, and the trial RTL
fails the revision's cases (``freeze.rst``).

The script prints the first port that differs, with its lane and edge, or
the number of edges and lanes that match.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - subject against ``trial-rtl``
     - result
     - output
   * - HEAD (b36349f)
     - match
     - ``6971 edges x 4 lanes match, every port``
   * - changed copy: ``sts_coding`` one register stage earlier
     - mismatch
     - ``lane 0, edge 788: sts_coding is 0 in trial-rtl and 1 in build/trace/changed``
   * - changed copy: ``sts_idle`` without ``packer_busy``
     - match
     - ``6971 edges x 4 lanes match, every port``

The RTL under ``rtl/`` is unchanged since the tag, so the match is expected.
The two changed copies were made under ``build/trace/changed`` and never
committed. The first shows that a one-cycle shift of a lane port fails the
comparison. The second is worth noting: the workload never has the packer
busy while the coder is idle and the window closed, so a change there passes.
The comparison only covers what the workload exercises, and ``scan_en`` and
``scan_in`` stay at zero throughout.

The base rows above were run before the revision's comparison was added.
The runs of ``make traces`` in a clean worktree of ``03a5751`` (workload
with four one-row blank stripes added), and again in the clean rebuild of
``b2ea19c`` as part of ``make signoff`` (``release.rst``), gave:

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - comparison
     - result
     - output
   * - ``traces-base``: HEAD against ``trial-rtl``, ``tests/cases``
     - match
     - ``8987 edges x 4 lanes match, every port``
   * - ``traces-eco``: HEAD against ``trial-rtl``, both with
       ``eco/template_t4.patch``, ``tests/cases/eco``
     - match
     - ``8987 edges x 4 lanes match, every port``
   * - patched HEAD against ``trial-rtl`` without the patch,
       ``tests/cases/eco``
     - fails
     - ``reference: the workload run did not pass``, after ``lane 0 stripe 0
       byte 0: payload 0x6335702d04a938e4, expected 0x6873134a6da838e4``

The last row is the comparison that the trace rule for the revision
replaces (``freeze.rst``). It was run once, with the patched copy as a
folder subject under ``build/trace/naive`` and the bench as it was before
the standstill check, and is not a make target. The trial RTL codes the
revision's workload with the base template, so the bench stops at the
first payload word.

Each comparison takes about 70 seconds on four cores, almost all of it in
the two builds, and about 4.5 minutes on one. Both sides take the bench and
the cases from the work tree, so the work tree must not change during a
run. One of our runs failed with ``unknown operation 0x4600000000000040``
when the bench and its cases were rewritten between the two builds, so we
now run ``make traces`` in a clean worktree of the commit to be recorded.
At ``97bbd85`` both comparisons had matched with 7675 edges, before the
workload grew.
