Release notes
=============

After release 1.0
-----------------

The present commit is not a release. It repairs five faults of release
1.0 in the RTL, each with a bench check that fails on the release's RTL
and passes now:

- Register addresses with bits [1:0] set answered SLVERR. The register is
  now chosen by address bits [11:2] (``test=registers``).
- The request port took a request at the edge that cleared the request
  pipeline, the AXI port took addresses and data while the register
  block's ``clk`` side was in reset, and ``s_axi_bvalid`` and
  ``s_axi_rvalid`` stayed high in the second ``clk_axi`` cycle of an AXI
  reset. The ports now close as the interface's section "Resets" states
  (``test=resets``, ``test=limits``). The mend for the AXI port under
  ``rst_n`` is inside the register block and shows at no port.
- 32 fills took 33 cycles at eight banks and up to 41 at four, since
  credits waited for the banks' retirement reports and for forward passes.
  Fills are now accepted at one sector a cycle in bursts and in a stream,
  with every credit back within 6 cycles of its fill (``test=fill_rate``
  at eight, six and four banks).
- ``BANKS`` from 5 to 7 wrote fills to the wrong banks. Every size from 4
  to 8 now returns correct texels, a size outside that range stops
  elaboration, and ``make bench-banks6`` runs the bench at six banks. The
  sizes below eight banks are not laid out.
- In the base revision a hit on a sector whose bank writes had waited
  behind reads of every bank of its partition returned in two beats,
  against the one-beat rule for sectors filled 64 cycles earlier. The
  scheduler now issues no read pass while the head waits for a buffered
  sector (``test=review``, at eight, six and five banks).

The outline, the pins and the partition outlines are those of release
1.0, and at eight banks the partitions' netlists are unchanged. The tops
of the repaired RTL are laid out with four changes of the flow
(runs/tl1_top_south_band.rst): rows west of the tag partition for the
buffers of its scan ports, the upper partitions' lane repeaters spread
over nine rows of the south band, the fill register and its clock gate at
the west edge, and a placement margin on the texel paths. The ECO runs
three rounds, each on the parasitics of the layout before it, and its
setup repair sizes cells without adding buffers
(runs/tl1_base_buffer_wait.rst).

One ``make signoff`` from a clean checkout of commit f7d8f80, with the
sign-off command at version 1.6d, rebuilt every level of both revisions to
GDS, gave SIGNOFF PASS at every level and revision, and every own check
passed (runs/signoff_runs.rst, "make signoff from a clean checkout at
f7d8f80"). After the base revision's repair of 462eeb6 the partitions and
the final top are unchanged, and the base top was laid out again. The
partitions' whole runs and then both tops' whole runs on that RTL gave
SIGNOFF PASS at every level and revision, and the project's checks passed
on the same layouts (runs/signoff_runs.rst, "Base top of 462eeb6" and
"Both tops at df04af7"). These were separate runs, not one ``make
signoff`` from a clean checkout.

============  ========  ============  ========  =======  =======  =======
Level         Revision  Verdict       Setup SS  Hold FF  IR drop  Power
============  ========  ============  ========  =======  =======  =======
``tl1_bank``  base      SIGNOFF PASS  +58.5 ps  +3.3 ps  0.47%    70.2 mW
``tl1_bank``  final     SIGNOFF PASS  +53.1 ps  +3.2 ps  0.54%    72.2 mW
``tl1_tag``   both      SIGNOFF PASS  +50.9 ps  +2.6 ps  0.65%    146.8 mW
``tl1``       base      SIGNOFF PASS  +7.2 ps   +3.0 ps  0.54%    459.0 mW
``tl1``       final     SIGNOFF PASS  +48.7 ps  +3.0 ps  0.48%    469.8 mW
============  ========  ============  ========  =======  =======  =======

Flat timing on the sign-off command's extraction of every level passes at
every corner in both modes, with setup +0.7 ps (base, at 462eeb6) and
+47.3 ps (final) at SS and hold +2.6 ps at FF in both. Release 1.0's base
top missed flat timing by 1.1 ps of setup at SS from ``fill_valid`` into
the fill port's clock gate, which the router's extraction had put at
+4.2 ps; that path now starts beside its port. The open items of release 1.0 below hold for this design in kind,
and the README gives their present figures. The base top's worst clock
pin slew at TT is now 38.6 ps (43.8 ps with the clock gates), and no
level's SLVT share after routing is above 22.7% (the final top).

Release 1.0
-----------

Release 1.0 of TL1 is the commit that adds these notes. Its design, flow
and checks are those of commit 6a2cb1e, and the commits after that one
change only documents and comments. It holds both revisions of the
block, base and final, in one outline (434.16 x 387.18 um) and one set of
pins, and everything that builds and judges them from a clean checkout:

- the RTL of the top ``tl1``, the tag partition ``tl1_tag`` and the bank
  partition ``tl1_bank``, laid out with ``BANKS`` at 8 and run at 4 (at 5
  to 7 this release's RTL writes fills to the wrong banks);
- the self-checking testbench with its reference model, the four-state and
  scan shift benches, and the protocol models;
- the constraints of each level in func and shift mode;
- the synthesis, floorplan, power grid, placement, scan, clock tree,
  routing and ECO scripts, driven by make;
- the sign-off configuration of each level in ``signoff/``, with an empty
  ``signoff/pending``;
- the specification, microarchitecture, integration notes, design review,
  verification plan and the note on the cost of the final drop, in
  ``doc/``, and the run records in ``runs/``.

The hand-off views (GDS, LEF, Liberty at SS, TT and FF in both modes,
netlists, SPEF, SDC and the partitions' abstracts) are not committed.
``make views REV=base`` and ``make views REV=final`` rebuild them from the
checkout, as the integration notes describe.

Sign-off
--------

Release 1.0 was signed off by one ``make signoff`` from a clean checkout of
commit 6a2cb1e, with the sign-off command at version 1.6d and the tools
that ``tools/README.rst`` names at the versions given there. The run
rebuilt every level of both revisions from the RTL to GDS, the top's ECO
stages included, ran the sign-off command on every check of each level and
revision, and ran the project's own checks on the same layouts. Every run
gave SIGNOFF PASS and every own check passed, in 4 h 9 min. The record of
the run, with its times and memory, is in runs/signoff_runs.rst ("make
signoff from a clean checkout at 6a2cb1e").

============  ========  ============  ========  =======  =======  =======
Level         Revision  Verdict       Setup SS  Hold FF  IR drop  Power
============  ========  ============  ========  =======  =======  =======
``tl1_bank``  base      SIGNOFF PASS  +58.5 ps  +3.3 ps  0.46%    70.4 mW
``tl1_bank``  final     SIGNOFF PASS  +53.1 ps  +3.2 ps  0.53%    72.1 mW
``tl1_tag``   both      SIGNOFF PASS  +50.9 ps  +2.6 ps  0.65%    146.8 mW
``tl1``       base      SIGNOFF PASS  +9.4 ps   +3.0 ps  0.47%    459.5 mW
``tl1``       final     SIGNOFF PASS  +6.4 ps   +4.1 ps  0.55%    467.5 mW
============  ========  ============  ========  =======  =======  =======

The top's power covers the whole block at the workload, at TT. Setup and
hold are met at every corner in both modes, and DRC, LVS and the router
show no violation at any level.

============================================  ==============================
Own check                                     Result
============================================  ==============================
floorplan and scan targets                    104 passed
four-state run after reset                    pass
scan shift through every chain                152 of 152 chains
clock skew across the partitions' pins        report, base 45.1 ps, final
                                              78.5 ps at SS
flat timing, on the router's extraction       setup base +4.2 ps, final
                                              +11.4 ps at SS; hold +3.9 ps
                                              and +5.3 ps at FF
============================================  ==============================

The bench gives 32 texels a cycle on conflict-free hits, one fill sector a
cycle, a hit latency of 13 cycles and a forwarded texel latency of 8 cycles
in both revisions. ``make bench``, which CI runs, gives the same figures
with ``BANKS`` at 4.

Open items
----------

``signoff/pending`` is empty, so no check of the sign-off command is open
at any level. The following limits of the release stand outside its
checks:

- Every slack through an SRAM macro rests on the macro's typical-only
  timing view with a 10% derate, and is an estimate.
- Four mutants survive, one bit each of a status term, a long counter, a
  reset and a skid buffer's hold. None of them changes a port of the
  block, and the verification plan gives the reason for each.
- The base top's clock gates at the FIFO head have 59.1 ps of clock pin
  slew at TT on the sign-off parasitics (the flow's ECO stage
  ``5_5_clock_slew_func``), within 1 ps of the 60 ps that the sign-off
  command allows a register's clock pin. The command judges register
  clock pins only.
- The clock skew across the partitions' pins is reported and not bounded
  (78.5 ps at SS in the final revision, the lane merge clocked late on
  purpose). Flat timing at every corner and mode judges those paths.
- The sizes below eight banks are not laid out. At four banks the bench
  passes on both revisions (``make bench-banks4``).
- ``make signoff`` runs both tops' whole runs side by side, which needed
  88.5 GB of memory and swap together. ``SIGNOFF_TOPS_APART=1`` runs them
  one after the other, which takes about 2 h 30 min longer.
- The SLVT share of each routed level (5.6% to 18.8%, the final top the
  highest) is read from the flow's reports, and no check fails on it. The
  floorplan check judges the placed design (4.2% to 7.3%).
- CI takes about 77 minutes, against the half hour aimed at.
