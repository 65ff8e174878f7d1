Revision RTL: benches and registers
===================================

The ECO revision reads template bit ``t4`` from ``(x+2, y-1)``. A direct
change would read the row above in ``blic_context`` and leave
``previous_p6_msb``, its gate, ``current_msb[0]`` of each template queue
entry and ``seq_current_msb[0]`` without a load, while new flops carried the
new pixel. ``eco/template_t4.patch`` instead feeds ``word_above_next[7]``
(pixel 1 of the next word in the row above, which is ``(x+2, y-1)`` of pixel
7) into the queue bit that held pixel -2. Pixels 0 to 6 find their ``t4``
in the above window that the queue already carries. The patch removes
``previous_p6_msb`` and its gate, and adds no flop. The row store already
gives zero for ``word_above_next`` at the row end and in a stripe's first
row, so the new bit reads as zero there as the specification asks.

Registers
---------

We synthesized the patched lane with the project's synthesis script on one
thread, and the base lane the same way, and compared the register names of
the two netlists:

=================  =======  ========
figure             base     revision
=================  =======  ========
cells              14,109   13,955
flops              3,857    3,856
clock gates        330      330
=================  =======  ========

The only register name missing from the revision is
``u_template.previous_p6_msb``, and the revision has no register that the
base lacks. Synthesis maps the changed lane afresh, so the two cell counts
differ by far more than the patch (154 cells). The ECO's cell count is
measured on the routed lane, not here.

Benches
-------

All runs use the patched copies in ``build/eco/rtl`` (``make eco-rtl``).

=====================================================  ==============================
run                                                    result
=====================================================  ==============================
top bench, 12 runs, ``designs/blic_eco.json``          16 of 16 items passed, 69 s
top bench, 12 runs, ``designs/blic_lane_eco.json``     15 of 15 items passed, 75 s
unit benches, ``make eco-unit``                        6 of 6 ``BENCH PASS``, framer
                                                       link ``7553 words, 376
                                                       segments``, PASS
``traces-eco``                                         ``8987 edges x 4 lanes match,
                                                       every port``
=====================================================  ==============================

The top bench runs were ``signoff run ... --only design,bench`` on scratch
configurations in ``build/eco_spec/`` that name the two design files, at
``8895b9d`` with the revision's cases of that commit. Both report
``bench_decisions_per_cycle=4`` on the revision's workload.

Each check was also seen to fail on the wrong revision's inputs:

- The lane unit bench on the patched RTL with the base vectors stops at
  ``lane_tb: decision 543 is 1a0, expected 1b0`` (bit 4 of the context is
  ``t4``) and ends ``BENCH FAIL``.
- The trial RTL without the patch fails the revision's workload in the top
  bench at ``lane 0 stripe 0 byte 0: payload 0x6335702d04a938e4, expected
  0x6873134a6da838e4``.
- ``tests/gen_cases.py --check --revision eco`` against the base
  ``workload`` folder reports ``out of date: workload``.

Not run
-------

Coverage, mutants and gate-level runs of the revision, its equivalence
proof and its layout belong to the revision's own sign-off configurations,
which this record does not cover. The revision's ``coder_states`` case
reaches 107 of its 108 targeted state and path pairs (``(8,
'lps_exchange')`` is missing), against 108 in the base. The coder itself is
unchanged and its unit bench reaches every pair from directed decisions.
