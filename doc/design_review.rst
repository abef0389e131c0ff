Design review
=============

This table records every fault that a review of the plan showed with a
failing case, the fix adopted for it, and the test or run that covers it.
Rows R1 to R11 concern the plan as first written, rows S1 to S5 the
ordering, reset and credit rules of the fixed plan, row S6 the scan
chains of the top as laid out, and rows T1 to T3 the fill path, the size
parameter from 4 to 8 banks and the port closing in reset as changed after
release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A request that misses takes way 3 of a set, and the request behind it
       reads the set before the tag write, hits way 3 as the old line and
       returns the new line's texels. A request for the new line in the
       same window allocates it a second way.
     - high
     - One allocation stage allocates the missing lines of a request one
       after another, one tag write a cycle with ``req_ready`` low, and every
       request between tag read and allocation sees each write (see S1).
     - bench run ``test=review`` (lookups one to three cycles behind a
       four-line allocation in one set, four misses in one set);
       ``model/murphi/tl1_pipeline.m``; tag partition unit bench
   * - R2
     - Two requests miss in the same set in consecutive cycles. The tag RAM
       has no write mask, so the second write puts back the partner way as
       it was read, before the first write, and the first request's tag is
       lost while its fills still land in that way.
     - high
     - The partner way of each write word comes from held tags that have
       followed every earlier write.
     - bench run ``test=review`` (two victims in one tag RAM word);
       ``model/murphi/tl1_pipeline.m`` and its variant ``broken-partner``
   * - R3
     - The forward path was three cycles shorter than the read path, so a
       sector forwarded for the next request left before the last read beat
       of the current one, and the filter gave its texels to the wrong
       request.
     - high
     - A forward is a pass of the bank scheduler and leaves five cycles
       after the pass, as a read does.
     - beat-order check of the bench monitor in every run; forward latency of
       ``test=workload``; ``model/murphi/tl1_messages.m`` and its variant
       ``broken-forward-order``
   * - R4
     - A read that met a buffered write in one bank waited a cycle there
       while the other banks read, so its lanes left with the next beat and
       collided with the next pass on the single-port bank.
     - high
     - A pass is never split. The base revision does not read a buffered
       sector and retires the write first; the final revision reads the
       write buffer.
     - bench run ``test=review`` (a read right after its fill), compiled for
       each revision; ``model/murphi/tl1_messages.m`` for each revision
   * - R5
     - A sector waiting in the landing queue was marked valid either too
       early, so a read got the old row, or so late that its slot could be
       reallocated and the old sector made the new line valid.
     - high
     - Sector states absent, pending and valid, with the finer states of a
       pending sector in the fill table. The fill-table entry is held until
       both bank writes retire, and a slot named by an entry is never a
       victim.
     - bench runs ``test=limits`` (fills landing while reads hold a bank of
       their pair) and ``test=review`` (one-beat hits on sectors that reads
       kept in the landing queue); ``model/murphi/tl1_messages.m`` and
       ``tl1_pipeline.m``
   * - R6
     - The texel credit count was kept after the lane merge, five or more
       cycles behind the scheduler, so passes already in flight had no
       credit when the filter stopped granting.
     - medium
     - The scheduler spends a credit when it issues a beat and sees
       ``tex_credit`` through one register. The specification states the
       filter's minimum grant.
     - bench runs ``test=stress`` (credits withheld at random) with the
       no-beat-without-credit check; RTL assertion in the scheduler
   * - R7
     - The AXI clock divider was cleared by reset, so ``clk_axi`` stopped
       during a joint reset and the AXI domain's synchronous reset never
       acted. An AXI master one ``clk`` cycle out of phase had 847 ps for an
       850 ps budget.
     - high
     - The divider follows the phase input ``clk_axi_phase`` and has no
       reset, so ``clk_axi`` runs through every reset in the master's phase.
     - bench run ``test=resets`` from random start states; ``make
       sim-four-state``; the AXI port budgets are not yet timed on a routed
       layout
   * - R8
     - A reset of ``rst_n`` alone in mid-traffic left L2 with old credits and
       sectors outstanding. New credits overfilled the landing queue, old
       fills were written into slots whose entries had been cleared, and the
       filter never granted credits again.
     - medium
     - The L2 interface's and the filter's credit logic are in the ``rst_n``
       domain. A fill whose id is not outstanding is dropped, returns its
       credit and is counted.
     - bench run ``test=resets`` (``rst_n`` alone with fills outstanding,
       then stale fills)
   * - R9
     - The south band was too short for the 1,056 lane wires and the fill
       sector that cross the midline, 1,376 wires against about 1,035 usable
       tracks.
     - high
     - The south band is about 55 um tall, measured again at the top's first
       global route, and the tag partition becomes 68 x 305 um.
     - not yet run: the top has been placed with a 55 um south band, but its
       global route and congestion map are still to come
   * - R10
     - With the scheduler at the west end of the north band, four pass buses
       and the write bus crossed one cut, 1,323 wires against about 1,064
       tracks.
     - high
     - The scheduler sits at the midline, and the head's lane fields go once
       on a bus shared by all partitions with a grant word for each.
     - not yet run: the top's global route is still to come
   * - R11
     - With the macro row along the north edge of a bank partition, 2,667
       nets had to cross the row's south edge, 93% of the vertical tracks.
     - medium
     - The macro row runs across the middle, with the write side north of it
       and the read side south.
     - placement of ``tl1_bank`` (runs/README.rst); its global route is still
       to come
   * - S1
     - A request that allocates four lines is followed by a lookup that
       compares only the last three allocations, so it misses the first
       write and hits a way that now holds another line. The pipeline model
       shows that a bypass as deep as a request's lines also fails, because
       a request's own writes push the earlier ones out.
     - high
     - The held tags of every request between tag read and allocation are
       updated by every tag write, including a write in the cycle in which
       the tags are captured. Outcome: fixed in the specification, and the
       bypass variants fail in the model.
     - ``model/murphi/tl1_pipeline.m`` and its variants ``broken-bypass`` and
       ``broken-bypass-deep``; bench runs ``test=review`` and ``test=cases``
   * - S2
     - A fill that L2 owes for a miss sent before ``rst_n`` arrives after
       the reset and answers a new miss that reuses its id, so the new line
       gets the old line's data.
     - high
     - A reset of ``rst_n`` cancels every miss that L2 accepted, and no fill
       for such a miss may arrive after ``rst_n`` falls. Outcome: fixed in
       the specification, and the variant without the cancel fails in the
       model.
     - ``model/murphi/tl1_messages.m`` and its variant
       ``broken-reset-cancel``; bench run ``test=resets`` (every fill id
       outstanding at the reset, then reused)
   * - S3
     - A credit sent in the first cycles after reset reaches a counter that
       is still in reset and is lost, so L2 holds fewer fill credits than
       the landing queue has entries, and with all of them lost no fill can
       arrive.
     - high
     - Every credit counter of TL1 leaves reset by cycle 4, the filter sends
       no credit before cycle 8, and TL1 sends no fill credit before cycle
       16, by which time L2 counts. Outcome: fixed in the specification, and
       the variant with early fill credits fails in the model.
     - ``model/murphi/tl1_messages.m`` and its variant
       ``broken-early-credit``; bench run ``test=resets`` (credits offered in
       the ignored cycles, all eight fill credits after each reset)
   * - S4
     - In capture, ``test_mode`` is high and ``scan_en`` low, so ``clk_axi``
       is ``clk`` through the test multiplexer and the functional paths
       between the register block and the core run with a skew that neither
       the functional mode nor a shift mode holding ``scan_en`` high times.
     - medium
     - The shift mode leaves ``scan_en`` free, so it times the capture
       cycles at 5 ns as well. Outcome: fixed in the constraints of every
       level.
     - sign-off early runs of every level in the shift mode; hold at the
       fast corner waits for the first routed layout
   * - S5
     - With four ways, a request in the allocation stage needs a victim in a
       set whose ways are all referenced by requests still in the lookup
       stages, which cannot advance until it leaves.
     - high
     - References are taken when a request leaves the allocation stage and
       released when it is done. Outcome: fixed in the specification, and
       the variant with references at lookup deadlocks in the model.
     - ``model/murphi/tl1_pipeline.m`` and its variant
       ``broken-lookup-references``; tag partition unit bench at four ways (a
       fully referenced set); bench runs ``test=review`` and ``test=limits``
       at eight and at four ways (``make bench-banks4``)
   * - S6
     - In shift mode ``scan_en`` reaches every scan flip-flop, so each is a
       port register, the ``clk_axi`` divider among them. The divider is
       clocked early so that ``clk_axi`` arrives with ``clk`` in func mode,
       and stood 336 to 389 ps before the mean at SS against 250 ps.
     - medium
     - The divider is left off the scan chains. In test mode ``clk_axi`` is
       ``clk`` and the divider drives nothing, so the scan test loses only
       the divider and the test multiplexer's divider input, which the
       functional tests cover, since no AXI access completes without
       ``clk_axi``.
     - sign-off clocks check in shift mode; ``make check-scan`` and
       ``make check-floorplan`` (every other flip-flop on a chain)
   * - T1
     - ``BANKS`` = 6. Lines 0x1000 (way 0) and 0x1004 (way 1) lie in one
       partition, and a hit on word 0 of the first and word 16 of the
       second returns in two beats, since both words lie in bank 0. The
       interface gave no bank rule for 5 to 7 banks, so its one-beat rule
       could not be judged at the ports.
     - medium
     - With 5 to 7 banks the interface promises one beat only for lines in
       different partitions or with one address, and states that words
       ``w`` and ``w + 4 * BANKS`` of a line need separate beats.
     - bench monitor's bank-conflict rule at 5 to 7 banks, ``make
       bench-banks6``
   * - T2
     - Requests R1 and R2 miss in different partitions, and R2's fill
       arrives 2 to 6 cycles after R1's while R1's last beat is in flight.
       R2's credit comes in cycle 5, not in the cycle 3 that the interface
       gave for a sector that the oldest request does not wait for, because
       the sector is held for the scheduler's head, which R1 still is.
     - low
     - The interface's credit rule names the head, the oldest request that
       has not issued its last pass.
     - bench run ``test=fill_rate`` (every credit within seven cycles); the
       exact cycle of each credit is not checked by a run
   * - T3
     - The plan's list of changes after the RTL freeze and the README's
       sign-off statement left out the RTL changes of the fill path, the
       size parameter and the reset closing, which add paths that no
       sign-off run has timed (``rst_n`` into the ``req_ready`` port
       register, ``s_axi_aresetn`` into the AXI channel registers).
     - low
     - The plan lists each change with its reason, and the README states
       which commit is signed off and which layouts the later changes have.
     - CI flow and ``signoff run --only slack`` on the routed tops;
       ``make signoff``
