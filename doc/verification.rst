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
* ``req_ready`` is low from cycle 2 of an ``rst_n`` reset, and
  ``tex_valid``, ``miss_valid`` and ``fill_credit`` from cycle 3, all
  through cycle 4 after it. ``fill_credit`` stays low until cycle 16.
* L2 holds at most eight fill credits, and the block at most 63 texel
  credits.
* The AXI port is not ready for an address or data from ``clk_axi`` cycle
  3 of an ``rst_n`` reset through the last ``clk_axi`` cycle that begins
  before cycle 5 after it, nor from cycle 2 of an ``s_axi_aresetn`` reset
  through cycle 2 after it. ``s_axi_bvalid`` and ``s_axi_rvalid`` are low
  from cycle 2 of ``s_axi_aresetn``. Every handshake holds its fields until
  it completes.

``make bench`` builds the testbench for each revision and runs each entry
below, then the runs with four and with six banks (below). A run passes when its last
line is ``BENCH PASS`` and no check has failed. Figures are printed on lines
that begin with ``FIGURE``.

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
               free way, write buffers held full, victim choice and held
               tags (below)
``resets``     each reset alone, together, in mid-traffic and against AXI
               transfers
``registers``  register map at every value of address bits [1:0], counters,
               strobes, invalidation, dropped fills
``cases``      directed streams written by the reference model
``xcheck``     four-state run, no control output unknown after reset
``victims``    the write-buffer and victim cases of ``limits`` alone, for the
               planted RTL faults
``fill_rate``  fill bursts and a stream of misses, with the fill rate and
               each fill credit's return judged (below)
=============  ===============================================================

The bank partition, the tag partition, the top's scheduler and fill path, and
the clock wrapper, reset tree, request register, miss queue and register
block also have unit testbenches under ``tb/unit/``. No run of the top
reaches 2^31 events, so the register block's unit testbench
(``tb/unit/run_periph.sh``) loads each 32-bit event counter, and its
reference, 16 events short of the carry into bit 31 and then 16 short of
the wrap, and reads every counter before and after the carry under random
events. The same bench offers a control write and a register read in every
cycle around each reset, with a handshake at the edge that ends cycle 1 of
``s_axi_aresetn``. A counter read taken while ``rst_n`` is low may return
zero or the count without the reset, since the interface specification does
not say in which cycle of the reset the counters clear.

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
a one-beat hit on a sector whose bank writes have   ``review``
waited since its fill behind reads of every bank
of its partition, for each partition and sector
one-beat hits on sectors that reads of every bank   ``review``
of their partition have kept in the landing queue
since their fills, for each partition, with one to
four missing lines a request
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
``rst_n`` while the address unit offers a request   ``resets``
in every cycle, with a request and a register read
offered in the first cycle after
an invalidation write offered in each ``clk``       ``resets``
cycle around ``rst_n`` falling, with both channels
at once and with its data held until lines are
present after the reset
``s_axi_aresetn`` while a write response and read   ``resets``
data are held, with a read offered in the first
cycle after
a counter clear, an invalidation and a read         ``resets``
offered only in cycle 1 of ``s_axi_aresetn``
reset from a random start state                     ``xcheck``, netlist runs
                                                    of sign-off
==================================================  ============================

These cases also hold the ports to the cycles of the interface
specification. A request offered through ``rst_n`` is taken in cycle 5
after it, because the block is empty, and the AXI port takes its first
address or data after ``rst_n`` in the ``clk_axi`` cycle that begins in
cycle 5 or 6. A read offered in the first cycle after ``s_axi_aresetn`` is
taken in cycle 3. Transfers offered only in cycle 1 of ``s_axi_aresetn``
change no register or line and get no response.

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
      revisions, and a one-beat hit on a sector whose
      writes wait behind a stream of reads
R5    a fill held in the landing queue while hits keep its  ``review``, message
      banks busy, and one-beat hits on sectors that reads   model
      kept there since their fills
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

Victim choice and write buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``limits`` run ends with directed cases of the replacement rules and
the write buffers. They start from a reset, so that every set is empty and
lines allocated one after another into one set take its ways in turn. Their
checks rest only on the rules of the interface specification (an invalid
way first, and never a way that a request uses or that has a sector waiting
for a fill) and on the bank arbiter, which gives a bank to a pass before a
buffered write.

======================================================  ===================================
Case                                                    Check
======================================================  ===================================
each bank of each partition held by reads while two,    every sector of the round, read
then three, then two fills for its pair land, so that   back at once, hits and returns its
a round of two starts at either write-buffer entry      texels
one request missing a line in each of four sets that    every line of the four sets still
hold all but one way, the invalid ways neighbours, in   hits
both fill orders and at every rotation, so that a tag
write shares its tag RAM word with the way that the
line before took
a lookup one to three cycles behind an allocation,      the pending sector is found and no
carrying the allocated line at each line position,      second miss is sent
the allocation taking every way in turn
a line at the rotating start of a full set whose        the line still hits after the
sector waits in the write buffer behind bank reads,     later request took a way of its
with its fill entry 0 to 31, then one more fill-table   set
allocation and a line at each position of a later
request needing a way in that set
======================================================  ===================================

``make bench-faults`` plants four RTL faults in copies of ``rtl/`` under
``build/bench-faults`` (``tests/faults/plant_rtl_fault.py``) and runs
``test=victims`` on each. A fault passes only when the run fails with the
check named for it.

==================================================  =====================================
Planted fault                                       Failing check
==================================================  =====================================
every retirement also clears the first write-       a round's read-back never drains
buffer entry
line 2 of a request sees no pending way             the line whose sector waited misses
line 1 of the read stage misses a tag write in      a second miss for a pending sector
the cycle its tags are captured
line 2's held tags take every tag write of their    a line of the four sets misses on
way, whatever its set                               read-back
==================================================  =====================================

Fill rate
~~~~~~~~~

The ``fill_rate`` run measures fills per cycle with an L2 model that sends
a fill in every cycle in which it holds a credit and a fill is due, using a
credit that arrives in cycle c in cycle c+1. Each request names four new
lines in four random sets, with all 32 lanes valid and lane l on line
l/8 at a word of sector (l/2) mod 4, so that it misses 16 sectors.

In each of 20 bursts two such requests are sent while L2 holds back its
fills. When all 32 misses are outstanding and L2 holds its eight credits,
the fills follow, in the order of the misses in the first ten bursts and in
random order in the last ten. A burst passes when its 32 fills take exactly
32 cycles, from the first fill to the last.

A stream of 48 requests then follows back to back, and each fill is due
six cycles after its miss. Every cycle in which a fill is due must carry a
fill, from the first miss of the stream to its last fill. No cycle at the
start or the end of the stream is excused. The ramp at the start is only
the six cycles before the first fill is due, which carry no fill and are not
counted.

With eight credits, one fill a cycle needs every credit back within seven
cycles of its fill. Credits carry no id, so after the first eight the n-th
credit answers the n-th fill, and the run fails on the first credit that
comes later than that. The run checks every texel returned, like every
other run, and prints the burst lengths, the sectors per cycle of both
parts, the fills in the cycles in which one was due, and the longest
credit return.

The figures are the same in both revisions at eight, six and four banks
(``make bench`` at 7dc6e2c). The stream's sectors per cycle are set by the
tag partition, which takes the next request after about 21 cycles while
the 16 misses of a request go out.

==============================================  ==========  ========
Figure of ``test=fill_rate``                    Limit       Measured
==============================================  ==========  ========
longest burst of 32 fills, miss order           32 cycles   32
longest burst of 32 fills, random order         32 cycles   32
stream, fills in the cycles with a fill due     1           1.000
stream, sectors per cycle, first to last fill   none        0.766
longest fill credit return                      7 cycles    6
==============================================  ==========  ========

Four banks
~~~~~~~~~~

``make bench-banks4`` builds the testbench for each revision on a copy of
the RTL package with ``BANKS`` = 4 (four ways, bank word w in bank w mod 4),
each under ``build/bench-banks4/<rev>``. It runs the revision's list of
runs except ``cases``, and ``xcheck`` in the four-state simulator. ``make
bench`` runs it after the eight-bank runs, and ``make ci`` beside the front
checks. The directed cases and the monitor's bank-conflict rule take the
number of ways and banks from the package. With four banks a whole line
takes two passes. A conflict-free request therefore keeps each line to one
half of its words, and the hits that use up texel credits or probe the hit
latency read one half of their line (with eight banks, the whole line).

The design review's four-way case (S5) is run at four ways in ``review``,
where a request missing lines of a set is followed by hits on every other
way, with three and then four lines resident, and in ``limits``, where
every way of a set is referenced by requests in flight and one line more
needs a victim there.

Two runs are left out. The reference model computes ``cases`` for eight
ways, where no line is evicted. With four ways lines are evicted, so the
model's counters no longer hold, although every texel still matches (the
first case counts 72 misses against the model's 64). The cases of
``victims`` are a part of ``limits``, run alone for the planted faults.

Every run passes in both revisions (7dc6e2c).

=====================================  ==========  ==========  ==========
Figure of ``test=workload``            Limit       Base        Final
=====================================  ==========  ==========  ==========
texels per cycle, conflict-free hits   32          32.00       32.00
fill sectors per cycle                 1           1.000       1.000
hit latency, empty FIFO, no conflict   14 cycles   13          13
forwarded texel latency                8 cycles    8           8
=====================================  ==========  ==========  ==========

Six banks
~~~~~~~~~

``make bench-banks6`` builds and runs the testbench in the same way on a
copy of the RTL package with ``BANKS`` = 6, under
``build/bench-banks6/<rev>``, with the same runs as at four banks and
``xcheck`` in the four-state simulator. It covers a size inside the
parameter's range, where a partition has six ways and a line's eight bank
words no longer fall evenly on its banks. ``make bench`` runs it after the
four-bank runs, and ``make ci`` beside the four-bank runs.

At five to seven banks bank word b of the line in way v lies in bank
(8v + b) mod ``BANKS``, so the bank of a word depends on the way of its
line, which the ports do not show. The monitor's bank-conflict rule
therefore takes two lines of one partition to conflict, and judges only
requests whose lines lie in different partitions or repeat one address.
The pending-victim case of ``limits`` reads every bank of the partition in
every pass, so that the waiting sector's writes stay in the write buffers
whatever way its line takes. At eight and four banks, where a word's bank
is the same in every way, the rule and the case are the ones described
above.

Every run passes in both revisions (7dc6e2c), with the workload figures of
the four-bank table above. The planted ``pending_row`` fault of ``make
bench-faults``, built by hand at six banks, is caught there by its named
check.

Figures
~~~~~~~

Every figure below comes from the sign-off command's front checks on the
base revision (``signoff run signoff/tl1.toml --only design,bench,mutants,coverage``),
with the bench at commit f8853ad, except the mutant counts, which come from
``--only lock,design,bench,mutants`` on each level's configuration at commit
2e744f0. The final revision gives the same bench figures.

==========================================  ===========  ==================  =================
Figure                                      Limit        Run                 Measured
==========================================  ===========  ==================  =================
texels per cycle, conflict-free hits        at least 32  ``test=workload``   32.00
fill sectors per cycle                      at least 1   ``test=workload``   1.000
hit latency, empty FIFO, no conflict        14 cycles    ``test=workload``   13
forwarded texel latency                     8 cycles     ``test=workload``   8
RTL line and branch coverage, ``tl1``       90%          all runs            100%, 100%
mutants caught, all modules                 26 of 30     all runs            29 (``tl1``),
                                                                             30 (``tl1_bank``),
                                                                             30 (``tl1_tag``)
mutants caught, control logic               14 of 20     all runs            18, 19, 19
==========================================  ===========  ==================  =================

The victim and write-buffer cases raised the counts from 28, 29 and 28 of
all modules and 19, 19 and 17 of control logic (bench at commit fee1d97).
They catch the faults in the tag fill table's pending rows, which show as a
line evicted while its sector waits for its bank writes, and the write
buffer that clears its newer entry when the older one retires, which shows
as a read that never drains. Five mutants survive, and none of them can be
seen at the block's ports. The numbers are those of the fixed draw, the
same in both revisions except where given. The ``tl1`` numbers are those of
the draw on the RTL of commit 462eeb6, whose new scheduler and fill-table
lines renumbered the draw. The draw on the RTL of commit 836fd0b, with the
fill port's landing wait, catches the same 29 of 30 and 18 of 20 in both
revisions and leaves the same three survivors. The mutant runs of
``tl1_bank`` (base) and ``tl1_tag`` with the bench of commit a5beb3c gave
the same verdicts.

- ``tl1`` 21, the status block's ``!table_empty`` term. The top's fill
  table holds an entry only from two cycles after the tag partition
  allocates it until two cycles before the tag partition frees it, and the
  tag partition's idle flag, which the status block reads, is low through
  that whole time, so the term never changes ``STATUS`` idle or the start
  of an invalidation.
- ``tl1`` 108, bit 29 of the ``PASSES`` counter, which needs 2^29 extra
  beats, about six hours of simulation, where all runs together have 40 s.
  The mutant netlist is flat and the bench may not reach inside it, so the
  counter cannot be loaded either. The register block's unit testbench
  loads it (above), and fails with bit 29 held low in a copy of the RTL.
- ``tl1`` 104, bit 30 of the ``REQUESTS`` counter's next value, which needs
  2^30 requests, for the same reason. The register block's unit testbench
  fails with that bit held low in a copy of the RTL (17 errors at seed 1,
  the first a read of 0x3FFF_FFF0 where 0x7FFF_FFF0 was due).
- ``tl1_bank`` 99, the texel select's ``select_valid`` without its reset.
  It follows ``read_valid``, which is reset, so it differs only in the
  partition's first reset cycle. The lane merge, one reset register ahead,
  is in reset from the cycle before and for at least 16 cycles, with
  ``tex_mask`` held at zero and ``tex_data`` not loaded. Only a bench of the
  partition alone would see it, and only through a rule that the
  specification does not state, that a pass in flight is dropped by the
  partition's reset.
- ``tl1_tag`` 100, the skid buffer's hold term. The hold is high for one
  cycle, after the status block sends the invalidation, and it is only sent
  after four quiet cycles with ``req_ready`` low since the ``CONTROL``
  write. ``req_ready`` stays low four cycles more, so ``lk_valid`` is low
  while ``lk_ready`` differs, and ``lk_ready`` counts only with
  ``lk_valid``.

The command sets two more aside, and neither changes a port.

- ``tl1_bank`` 21 (25 in the final revision), the bank arbiter's macro
  enable held high. It adds macro reads in idle cycles, and the slice
  loads the macro's read data only in the cycle after a granted read.
- ``tl1_tag`` 14, the held tag of line 0, way 3, taking the tag writes of
  way 2 instead of its own. Line 0 is always allocated first, so its held
  tags feed the partner half of a tag write only before any other tag
  write of its request, and the wrong value reaches the tag RAM's data
  pins only in cycles without a write.

All ten runs of both revisions were also run on a copy of the RTL with
monitors for these conditions. The status block never saw the partitions
quiet with a fill-table entry in use, and a line 0 tag write never followed
another tag write of its request. In the base revision ``lk_ready``
differed from its value without the hold in 14 cycles, with ``lk_valid``
low in each, and the texel select's ``select_valid`` differed from its
reset value in 3 cycles, with the lane merge in reset and closed when the
extra lanes reached it.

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
each miss stands in ``signoff/pending`` with its figure. One such run from
a clean checkout of 6a2cb1e gave ``SIGNOFF PASS`` at every level of both
revisions, and every own check passed (runs/signoff_runs.rst).

=================================  ==========================================  =============
Own check                          Covers                                      Status
=================================  ==========================================  =============
scan shift simulation              a pattern through every chain of the        ``make
                                   placed netlists in shift mode               check-scan``
four-state run                     no control output unknown after reset       ``xcheck``
                                   (``make sim-four-state``)
flat timing                        the top with its partitions flat, across    ``make
                                   every partition boundary, at every corner   check-flat-timing``
                                   and mode, on the netlists and parasitics
                                   of every level's whole sign-off run
clock skew at partition pins       a report of the skew between the registers  ``make
                                   on both sides of each partition pin         check-port-skew``
floorplan and scan targets         utilization, channels, aspect, pin sides,   ``make
                                   macro orientation, chain length, routing    check-floorplan``
                                   layers
SLVT share                         at most 28% of cells                        placed: ``make
                                                                               check-floorplan``;
                                                                               routed: the
                                                                               flow's final
                                                                               summary, not
                                                                               judged
=================================  ==========================================  =============

Flat timing links the final netlist that each level's whole sign-off run
writes (``layout/final.v`` in ``build/signoff/tl1-<rev>``,
``build/signoff/tl1_bank-<rev>`` and ``build/signoff/tl1_tag``) and reads
that run's extraction at each corner (``parasitics/SS.spef``, ``TT.spef``
and ``FF.spef``), a partition's on each of its instances. Each mode and
corner is one session with the level's constraints and the partitions'
derates on their memories. The check fails when one of these files is
missing or a run is older than its level's routed DEF, so ``make signoff``
runs it after the tops' whole runs.

At the top, the constraints count the port budgets from the mean clock
arrival of every register of the flat design, the partitions' included,
while the sign-off command counts from the top's own registers. On the
layouts of the repaired RTL the flat mean is 3.6 ps (base) and 8.8 ps
(final) later at SS. A port input's flat slack is therefore that much
below the command's, and a port output's that much above.

``make check-flat-timing-fault`` plants five faults on the base bank
partition, and the check must fail on each: no sign-off run, a run
without its SS parasitics, a run older than the layout, a 150 ps clock
and texel outputs without an output delay.
