Top, partition clock latency and pin repeaters
==============================================

The whole sign-off runs and the flat scripts on the routed tops of d650d4a
showed that the top's own timing was optimistic. Those tops were built
against partition views written with ideal clocks, so each view's arcs
left out the partition's own clock tree, and the top's tree hung every
partition with its registers instead of one internal latency early.

Flat timing and port register skew at d650d4a
----------------------------------------------

``make check-flat-timing FLAT_REVS=base`` and ``make check-port-skew
FLAT_REVS=base`` on the routed base top, with every level's netlist and
extracted parasitics:

.. code-block:: text

   mode   corner    setup     hold  setup_tns   hold_tns  misses  result
   func   SS       -487.1    -97.7  -476167.7   -47133.3    5844  fail
   func   TT       -114.5    -88.1    -1909.9   -63223.7    2539  fail
   func   FF         53.0    -88.4        0.0   -84123.0    3090  fail
   shift  SS      -2389.2    -97.7  -333922.0   -47133.3    2223  fail

   mode   corner clock       bar   worst   pins  over  worst pin
   func   SS     clk        42.4   266.1   7313  7313  u_tag/lk_lane_valid[18]
   func   FF     clk        42.4   163.2   7313  7313  u_tag/lk_lane_valid[18]

Every partition pin sees its partition's registers about 170 ps (bank)
or 260 ps (tag) after the top's. Paths out of a partition lose that much
setup, paths into one lose that much hold, and the top's own report
(-264.0 ps, hold +11.3 ps) showed neither. The final revision's flat run
was not made.

Changes
-------

- The views of a routed partition are written with propagated clocks, so
  their arcs carry the internal latency (``min_clock_tree_path`` 129 ps
  and ``max_clock_tree_path`` 200 ps on the bank's clock pin at SS).
- Placement, which runs with ideal clocks, takes each partition's clock
  pin that internal latency early, as the tree will hang it.
- The flow's multicycle on ``scan_en`` counted ``clk_axi`` periods at the
  register block, which put its hold edge 3.4 ns late. Hold repair at SS
  then padded the enable with chains of buffers (``hold60905`` to
  ``hold60929``), and shift mode missed setup by 2.2 ns. The top now
  counts both multicycles in ``clk`` periods at the launch (setup 3,
  hold 2), inside the test clock's capture cycle.
- In shift, ``clk`` launches the AXI inputs, and the repair now also meets
  their hold from ``clk``'s mean arrival. The top gets the hold repair at
  FF on extracted wires that the partitions have.
- A partition pin between the bank rows faces no row, and the repair put
  its buffer in the nearer band, which for half the pins is across the
  array from the loads. The worst texel path of d650d4a went 141 um north
  from ``u_bank0``'s pin, along the top edge, and 290 um back south. Each
  such pin now gets a repeater of its own in the band of its loads, at the
  pin's x (2,112 in the south band for the upper partitions' texel pins,
  292 in the north band), and the wire across the partition is left out of
  repair.
- A port register ahead of the ``clk_axi`` divider was tried against the
  port register skew check, and taken back: gate-level simulation from
  random start states failed in every bench run (seed 3), since the extra
  stage leaves ``clk_axi`` undefined for one more ``clk`` cycle after
  power-up and the AXI side answered in ``clk_axi`` cycle 3 of
  ``s_axi_aresetn`` low.

Results
-------

Flow figures at SS on extracted wires. The two sets are not alike: the
new one counts the partitions' internal latency, the old one did not.

==========================  ========  ========  =========  ============  ============
Top                         WNS (ps)  TNS (ns)  Hold (ps)  Router viol.  Detail route
==========================  ========  ========  =========  ============  ============
base, d650d4a               -264.0    -40.7     +11.3      0             230 s
final, d650d4a              -290.6    -56.3     +4.5       0, rerouted   1,991 s
base, this change           -307.3    -43.9     +18.5      0             159 s
final, this change          -364.5    -49.0     +11.7      0             1,167 s
final, with port register   -335.2    -55.6     +18.5      0             159 s
==========================  ========  ========  =========  ============  ============

The base top's setup and hold at FF are +5.2 and +3.9 ps, the final
top's -32.7 ps (a lower partition's scan output) and +5.1 ps. The final
top's detailed route held about 415 violations from its 10th to its 23rd
iteration before it cleared them. The last row was built with the port
register that was taken back and is kept as a trial. After the tree the partitions' registers are within 23 ps of the
top's (453.4 ps, final trial):

.. code-block:: text

   clock tree: u_bank0/clk internal 168.5 ps, its registers 7.1 ps after the top's (453.4 ps)
   clock tree: u_bank2/clk internal 178.9 ps, its registers -11.8 ps after the top's (453.4 ps)
   clock tree: u_tag/clk internal 260.5 ps, its registers 7.6 ps after the top's (453.4 ps)

The worst ends are now the scan outputs of the lower bank partitions in
func mode. Their ``scan_out`` pins face the channel, and the partition's
output cell drives the wire across the upper partition (28.6 fF, 430 ps
from the clock pin), and the scheduler's ``gr_lanes`` (about -180 ps,
eighteen levels of logic). The lower partitions' clock pins see 89 ps of
slew at SS, since their clock buffers also stand in a band.

A trial with rows in the channel between the bank rows (halo 1.0 um)
and a repeater at every output pin there held 2,240 cells in the channel.
Without blockages the repair crowded 7,769 cells into it, the channel's
crossings rose to 134% and the clock buffers of the lower partitions were
pushed 120 um away (639 ps of slew). With the rest of the channel blocked,
the detailed route stalled at about 800 violations. Both trials were
stopped.

Flat timing and port register skew at the present flow
------------------------------------------------------

The same scripts on the routed tops of the present flow:

.. code-block:: text

   final  mode   corner    setup     hold  setup_tns   hold_tns  misses  result
          func   SS       -302.1     14.2   -45423.1        0.0     800  fail
          func   TT        -95.5     11.9     -496.6        0.0      11  fail
          func   FF         -2.2      1.3       -2.2        0.0       1  fail
          shift  SS       1020.7      5.9        0.0        0.0       0  pass
          shift  TT       1622.2      3.5        0.0        0.0       0  pass
          shift  FF       1969.0     -0.4        0.0       -0.4       1  fail

   base   mode   corner    setup     hold  setup_tns   hold_tns  misses  result
          func   SS       -251.8     18.6   -41136.0        0.0     710  fail
          func   TT        -65.9     10.6     -289.4        0.0       8  fail
          func   FF         31.7      4.8        0.0        0.0       0  pass
          shift  SS        958.7     -5.8        0.0      -14.7       4  fail
          shift  TT       1564.7     -5.5        0.0      -20.4      10  fail
          shift  FF       1889.1     -9.9        0.0     -124.1      23  fail

   base   mode   corner clock       bar   worst   pins  over  worst pin
          func   SS     clk        42.4  -103.0   7313  4230  u_bank0/tx_data[236]
          func   FF     clk        42.4   -63.3   7313  2916  u_bank2/tx_mask[24]
   final  func   SS     clk        42.4   -98.6   7313  5312  u_bank2/tx_data[136]
          func   FF     clk        42.4   -52.3   7313  1218  u_bank2/tx_data[83]

Hold across the levels now passes in func mode at every corner, and the
shift mode's setup has about 1 ns to spare. In shift mode a few register
block inputs miss hold by up to 9.9 ps (base) and 0.4 ps (final). The worst setup ends are the lower partitions'
scan outputs in func mode. Port skew is now a question of the south band:
the lane merge's registers are clocked up to 103 ps before the texel
registers inside the partitions.

Not run on these databases: the sign-off command's whole run (a base run
was stopped after 33 minutes with every check it had reached passed). The figures rest on the macros'
typical-only timing and are estimates.
