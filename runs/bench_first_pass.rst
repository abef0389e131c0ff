First passes of the top-level bench
===================================

The top-level bench was run on the first complete RTL of both revisions
with ten runs per revision (``designs/tl1-base.json``). Eight runs passed
and two failed, on both revisions.

========================  ======================================  =====================================
Run                       Failure                                 Cause and fix
========================  ======================================  =====================================
``test=registers``        ``STATUS`` idle read 1 with a hit in    The tag partition's idle flag is
seed 9, cycle 10,349      flight                                  registered twice on its way to the
                                                                  status block, so a request that had
                                                                  just crossed the lookup bus was seen
                                                                  nowhere for two cycles. The status
                                                                  block now keeps two cycles of
                                                                  ``lk_valid`` history in its idle term
                                                                  (commit 2182ebf).
``test=resets`` seed 8,   RTL assertion ``credits_bounded`` in    The specification said credits were
about cycle 16,290        the fill port                           ignored "until cycle 4" after
                                                                  ``rst_n`` rises, and the bench read
                                                                  that as through cycle 4. The
                                                                  specification now says through cycle
                                                                  3, with counting from cycle 4, and the
                                                                  neighbours may send nothing in cycles
                                                                  4 to 7. The bench no longer offers the
                                                                  illegal cycle-4 stimulus (commit
                                                                  fbfb551).
``make sim-four-state``   RTL assertions fired at the first       The assertions were evaluated before
                          edge, before reset                      the reset had acted. Each module now
                                                                  has an assertion-only flag set by its
                                                                  first reset, which synthesis removes
                                                                  (commit 0a26fd9).
========================  ======================================  =====================================

After the fixes all ten runs pass on both revisions, in 9.6 s on the base
revision and 10.5 s on the final one, and the four-state run passes.

Mutants
-------

``signoff run signoff/tl1.toml --only mutants,coverage`` and the same on
each partition's configuration, base revision, bench at commit f8853ad:

============  ============  ================  ==========  ==========
Level         All modules   Control logic     Lines       Branches
============  ============  ================  ==========  ==========
``tl1``       28 of 30      19 of 20          100%        100%
``tl1_bank``  29 of 30      19 of 20          100%        100%
``tl1_tag``   28 of 30      17 of 20          100%        100%
============  ============  ================  ==========  ==========

The first mutant run caught 26 of 30, exactly the bar. Two tests were then
written for its survivors: one bank of a pair held by reads while fills for
the pair land, for all 32 banks, and a request that waits for a victim while
the free ways of its set still have bank writes outstanding.

The survivors that remain:

- Faults in the tag fill table's pending rows (``tl1`` 16, ``tl1_tag`` 19,
  26, 91 and 92). The victim test does make a pending way the choice, and
  the RTL assertion that no victim is pending fires in ordinary runs, but a
  mutant run has no assertions, and nothing differs at the ports: the
  present bits are set when the fill is allocated, so a later request
  misses again and the bank writes retire in order.
- The status block's ``!table_empty`` term (``tl1`` 20). The top's fill
  table holds only entries that the tag partition also counts as busy, so
  the term does not change ``STATUS``.
- Bit 29 of the ``PASSES`` counter (``tl1`` 107), which no short run
  reaches.
- ``tl1_bank`` 23 (write-buffer read pointer), 99 (texel-select reset) and
  ``tl1_tag`` 100 (the skid buffer's hold term) have not been analysed yet.
