Verification
============

TL1 is verified at its ports against the interface specification
(:doc:`interface`), in both revisions. A self-checking top-level testbench
drives the RTL and the netlists through models of the four neighbours. Two
protocol models check the tag pipeline and the fill messages at their
smallest colliding size. An equivalence check ties each netlist of the flow
to the RTL, and the sign-off command judges every level. No result is
recorded in this chapter yet, and no figure has been measured.

Testbench
---------

The testbench is written from the interface specification. Texel data is a
function of the sector address and a generation number, so the monitor
knows every expected texel without a memory image.

===========================  =====================================================
File                         Models or holds
===========================  =====================================================
``tb/tl1_tb.sv``             clocks, resets, the runs and their directed cases
``tb/tl1_tb_requester.sv``   the address unit, with requests of one to four
                             lines, repeated lines and chosen sets
``tb/tl1_tb_filter.sv``      the filter, with texel credits withheld or delayed
                             at random
``tb/tl1_tb_l2.sv``          the L2 interface, with misses stalled at random,
                             fills in any order and stale fills
``tb/tl1_tb_axi_master.sv``  the AXI4-Lite master on its own ``clk_axi``
``tb/tl1_tb_monitor.sv``     the checks at every port
===========================  =====================================================

The monitor checks the following on every run.

* Every requested lane is returned once, by one beat of its own request,
  with the expected texel. Data outside ``tex_mask`` is zero.
* Requests return in order, ``tex_last`` closes each request, and no beat
  leaves without a texel credit.
* No second miss is sent for a pending sector, and every miss carries the
  policy of a request that needs it.
* A hit with an empty FIFO and no conflict returns in one beat within 14
  cycles, and a forwarded lane within 8 cycles of its sector.
* ``req_ready``, ``tex_valid``, ``miss_valid`` and ``fill_credit`` stay low
  in reset and for three cycles after, and ``fill_credit`` stays low until
  cycle 16.
* L2 holds at most eight fill credits, and the block at most 63 texel
  credits.
* The AXI port is not ready while a reset is low, and every handshake holds
  its fields until it completes.

``make bench`` builds the testbench for each revision and runs each entry
below. A run passes when its last line is ``BENCH PASS`` and no check has
failed. Figures are printed on lines that begin with ``FIGURE``.

=============  ===============================================================
Run            Content
=============  ===============================================================
``workload``   sustained conflict-free hits, fill bursts and mixed traffic,
               with throughput and latency figures and the activity for power
``random``     random traffic and register reads
``stress``     random traffic with few credits, long stalls, small sets and
               repeated lines
``review``     the directed cases of the design review
``limits``     zero credits, a full FIFO, every fill entry out, a set with no
               free way
``resets``     each reset alone, together, in mid-traffic and against AXI
               transfers
``registers``  register map, counters, strobes, invalidation, dropped fills
``cases``      directed streams written by the reference model
``xcheck``     four-state run, no control output unknown after reset
=============  ===============================================================

The bank partition and the top's scheduler and fill path also have unit
testbenches under ``tb/unit/``.

Where requests meet
~~~~~~~~~~~~~~~~~~~

Each case of the interface specification's "Where requests meet" table is
driven on purpose, and the monitor checks its outcome.

==================================================  ============================
Case                                                Run
==================================================  ============================
two requests for one line, the first missing        ``random``, ``stress``
two requests missing different lines of one set,    ``review``
one cycle apart
four lines of one request missing in one set        ``review``
two valid lines of one request with one address     ``random``, ``stress``
all ways of a set in use by requests in flight or   ``limits``
with pending sectors
two lines of one request needing one bank           ``workload``, ``random``
a fill for a sector that the FIFO head needs        ``review``, ``workload``
a fill for a sector that a later request needs      ``review``
a read of a sector still in a write buffer, in      ``review``
each revision
invalidation under traffic                          ``registers``
a fill with an id that is not outstanding           ``registers``, ``resets``
==================================================  ============================

Resets
~~~~~~

The minimum lengths are those of the interface specification, 16 ``clk``
cycles for ``rst_n`` and 4 ``clk_axi`` cycles for ``s_axi_aresetn``.

==================================================  ============================
Case                                                Run
==================================================  ============================
both resets at minimum length from power-up, with   ``resets``
a request and a register read offered in the first
cycle after
``rst_n`` alone in mid-traffic, with fills          ``resets``
outstanding
misses accepted by L2 when ``rst_n`` falls, then a  ``resets``
stale fill
``s_axi_aresetn`` alone in mid-traffic, with a      ``resets``
transfer offered in the first cycle after
both resets together at minimum length, at offsets  ``resets``
from each other
``rst_n`` falling in each ``clk`` cycle of an AXI   ``resets``
read and write
``s_axi_aresetn`` falling in each ``clk`` cycle of  ``resets``
a counter clear and of an invalidation write
``rst_n`` while an invalidation waits               ``resets``
reset from a random start state                     ``xcheck``, netlist runs
                                                    of sign-off
==================================================  ============================

Design review
~~~~~~~~~~~~~

The findings are listed in the design review (:doc:`design_review`).

====  ====================================================  ======================
Id    Test                                                  Run
====  ====================================================  ======================
R1    a lookup one, two and three cycles behind an          ``review``, pipeline
      allocation to the same set, and four misses in one    model
      set
R2    both victims in one tag RAM word                      ``review``, pipeline
                                                            model
R3    beat order, and a forward right behind the head's     every run, ``review``,
      last read pass                                        ``workload``
R4    a sector read in the cycles around its fill, in both  ``review``
      revisions
R5    a fill held in the landing queue while hits keep its  ``review``, message
      banks busy                                            model
R6    the filter withholding credits at random, no beat     ``limits``, every run
      without a credit
R7    resets from random start states, four-state run, AXI  ``resets``, ``xcheck``,
      port budgets                                          sign-off timing
R8    ``rst_n`` alone with fills outstanding, and a stale   ``resets``
      fill after it
R9    south band congestion                                 the top's first global
                                                            route
R10   north band congestion                                 the top's first global
                                                            route
R11   bank partition routing across the macro row           placement and global
                                                            route of ``tl1_bank``
====  ====================================================  ======================

Figures
~~~~~~~

Every figure below comes from the sign-off command's front checks on the
base revision (``signoff run signoff/tl1.toml --only design,bench,mutants,coverage``),
with the bench at commit f8853ad. The final revision gives the same bench
figures.

==========================================  ===========  ==================  =================
Figure                                      Limit        Run                 Measured
==========================================  ===========  ==================  =================
texels per cycle, conflict-free hits        at least 32  ``test=workload``   32.00
fill sectors per cycle                      at least 1   ``test=workload``   1.000
hit latency, empty FIFO, no conflict        14 cycles    ``test=workload``   13
forwarded texel latency                     8 cycles     ``test=workload``   8
RTL line and branch coverage, ``tl1``       90%          all runs            100%, 100%
mutants caught, all modules                 26 of 30     all runs            28 (``tl1``),
                                                                             29 (``tl1_bank``),
                                                                             28 (``tl1_tag``)
mutants caught, control logic               14 of 20     all runs            19, 19, 17
==========================================  ===========  ==================  =================

The surviving mutants are listed with their analysis in the runs record.
Those in the tag fill table's pending rows change nothing at the ports,
since a later request misses again and the writes retire in order, and an
RTL assertion catches them in ordinary runs. One is a high bit of a
32-bit counter that no short run reaches.

Protocol models
---------------

The ordering rules of the tag pipeline and of the fill messages are
model-checked. ``make model`` runs the models outside CI. Each model checks
ownership, data, order and deadlock. A model that runs longer than five
minutes is cut down, and its results state what it leaves out.

=========  ===================================  =========  ========  =================
Model      Scope                                States     Time      Result
=========  ===================================  =========  ========  =================
pipeline   lookup, allocation stage, held       3,818,276  175 s     pass; five broken
           tags, references, fill table and                          variants fail as
           FIFO, cycle by cycle                                      expected
message    misses, fills in any order,          3,787,173  50 s      pass in both
           landing queue, write retirement,                          revisions
           stale fills and ``rst_n``
=========  ===================================  =========  ========  =================

``model/murphi/README.rst`` gives each model's size, what it leaves out and
each counterexample of the broken variants, which are bench cases.

The pipeline model holds these invariants: one way per line, a valid way
has a tag, a fill entry owns its slot, a pending sector has one fill entry,
and a queued request owns its slots.

Equivalence
-----------

The last netlist of each level's flow is proved equal to the level's RTL,
in each revision. Its make target is defined in the tool layer under
``tools/``. The sign-off command also proves the final netlist equal to the
synthesized one and matches the final netlist to the RTL. The placed
netlists of ``tl1_bank`` and ``tl1_tag`` are proved equal to their RTL. The
top's run ended undecided after 4,690 s, which ``signoff/pending`` lists.

Sign-off
--------

The sign-off command is configured in ``signoff/`` for each level, with
the limits of the specification.

==========================  ============  =====================
Configuration               Level         Revisions
==========================  ============  =====================
``signoff/tl1_bank.toml``   ``tl1_bank``  base, final
``signoff/tl1_tag.toml``    ``tl1_tag``   one build for both
``signoff/tl1.toml``        ``tl1``       base, final
==========================  ============  =====================

=========  ====================================================================
Group      Checks
=========  ====================================================================
function   the testbench on the RTL and on the synthesized and final netlists,
           coverage, mutants
logic      cell count, equivalence, netlist structure, clock-domain crossings
timing     setup and hold in both modes at SS and FF with extracted
           parasitics and 5% OCV, port budgets, clock arrival at port
           registers, slew, capacitance and fanout, exceptions
layout     placement, macros, power grid, routing, antennas, power and
           static IR drop
decks      DRC and LVS
project    locked limits, levels, goals
=========  ====================================================================

``make ci`` runs the front checks (locked limits, design description and
testbench) on every configuration, the flow as far as each level reaches,
the early checks, the layout checks of each routed level and the floorplan
check. Mutants are added from the first landing whose testbench passes, and
coverage from RTL freeze. ``make signoff`` rebuilds every level from a clean
checkout to GDS, runs the command on every configuration and runs the
project's own checks below. The design is signed off when one such run
gives ``SIGNOFF PASS`` at every level and the own checks pass. Until then
each miss stands in ``signoff/pending`` with its figure. Neither has been
run to the end yet.

=================================  ==========================================  =============
Own check                          Covers                                      Status
=================================  ==========================================  =============
scan shift simulation              a pattern through every chain of the        ``make
                                   placed netlists in shift mode               check-scan``
four-state run                     no control output unknown after reset       ``xcheck``
                                   (``make sim-four-state``)
flat timing                        the top with its partitions flat, across    not written
                                   every partition boundary
floorplan and scan targets         utilization, channels, aspect, pin sides,   ``make
                                   macro orientation, chain length, routing    check-floorplan``
                                   layers
SLVT share                         at most 28% of cells                        in the flow's
                                                                               placement
                                                                               summary
=================================  ==========================================  =============
