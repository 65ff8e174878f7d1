Lane port traces against the trial RTL
======================================

Every lane port must stay cycle-exact on the sustained workload after the
trial netlist. The RTL of that netlist is tagged ``trial-rtl``. We compare
the current RTL with it by running the ``workload`` case of the top-level
bench on both and recording each lane's ports at every rising edge of ``clk``.

How it runs
-----------

``make traces`` (``mk/trace.mk``) calls ``tests/trace/compare_traces.py``.
The script checks out both revisions as git worktrees under ``build/trace/``,
builds each with its own ``design.json`` file list and SRAM and clock gate
models, and removes the worktrees again. Both builds take the bench
(``tb/blic_tb.sv``), the cases and the trace top (``tests/trace/blic_trace.sv``)
from the work tree, so the stimulus is the same. The trace top instantiates
the bench and writes ``build/trace/<side>/laneK.trace``, one line per edge
with the 20 lane ports (``rst_n`` to ``scan_out``, ``clk`` aside). Both runs
must end with ``BENCH PASS``. Registers start at zero in both builds, so the
edges before reset also compare.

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

Each comparison takes about 70 seconds on four cores, almost all of it in
the two builds.
