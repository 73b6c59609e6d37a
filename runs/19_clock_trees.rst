====================================================================
Run 19: clock distribution of release 1.1, trees tried
====================================================================

Every tree below was built by the clock stage on the placement of release 1.0, which the flow of commit
9aa5177 rebuilds bit for bit, with eight threads. Figures are the flow's, with estimated wires, at the
rising-edge registers: mean insertion and skew of each clock at ss_100C_1v60 (ss) and ff_n40C_1v95 (ff), the
worst setup slack at ss after the stage's repair and the hold buffers that the repair added. The tree of
release 1.0 is the first row. Design Plan section 2.4 derives the kept tree.

1. Trees
========

The rows are in the order in which they were built. Each one names what changed from the row before.

============================================== ============= ============ ============ ======= =====
Tree                                           ``clk_vec``   ``clk_smp``  ``clk_ahb``  setup   hold
                                               mean / skew   skew ss/ff   skew ss/ff   ss (ns) bufs
                                               ss, skew ff
============================================== ============= ============ ============ ======= =====
release 1.0: trunk every 450 um, H to the      6.142 / 0.180 0.070/0.054  0.152/0.088  +0.172  1156
quadrants, cut every 300 um, padded roots      0.095
A: trunk every 700 um, taps at the gaps,       3.90 / 0.73   0.77         1.34         +0.329  304
roots by region, padded roots
A without the padding                          3.90 / 0.73   0.77         1.34         +0.151  1007
B: delay cells at the region roots             3.85 / 0.348  0.20         0.175        +0.575  128
C: delay cells at the branches                 3.684 / 0.356 0.277/0.122  1.723/0.682  +0.144  160
   (an AHB-Lite branch on a root left out)     0.169
D: gates and direct registers as branches,     3.684 / 0.382 0.275/0.121  0.237/0.142  +0.552  131
leaf buffers sized                             0.169
E: gates on roots of their own                 3.866 / 0.306 0.133/0.080  0.283/0.165  +0.388  229
                                               0.141
F: roots take over the builder's first buffer  3.783 / 0.357 0.169/0.090  0.253/0.149  +0.481  223
                                               0.195
G: branches split above 300 registers          3.791 / 0.306 0.175/0.095  0.215/0.135  +0.508  207
                                               0.163
H: regions split above 1,000 registers         3.458 / 0.653 0.169/0.091  0.203/0.120  +0.352  133
                                               0.272
I: gates drive their registers, gate roots     3.475 / 0.767 0.167/0.087  0.244/0.118  +0.640  115
unbuffered (no span limit)                     0.329
J: as I, gate roots split by 350 um and 12,    3.780 / 0.346 0.192/0.098  0.199/0.112  +0.433  110
up to 14 roots on a tap (0.9 ns)               0.196
K: H with gates driving their registers        3.454 / 0.835 0.161/0.093  0.264/0.120  +0.420  125
(the builder then saw through the gates)       0.345
L: K with late branches moved up a level       3.581 / 1.037 0.158/0.092  0.277/0.128  +0.496  365
M: H, gate trees collapsed after the builder   3.466 / 0.664 0.203/0.098  0.282/0.115  +0.734  110
                                               0.267
N: taps by part, gate roots split and          3.338 / 0.519 0.170/0.094  0.210/0.107  +0.434  97
unbuffered                                     0.191
O: N with gates sized up and through one       3.340 / 0.497 0.149/0.091  0.205/0.153  +0.602  107
buffer where far                               0.205
P: O with the target at the latest branch      3.490 / 0.344 0.158/0.059  0.185/0.115  +0.692  98
less the tolerance                             0.147
Q: P with the gate roots on taps of their own  3.450 / 0.297 0.171/0.092  0.197/0.112  --      --
                                               0.142
============================================== ============= ============ ============ ======= =====

Release 1.0 and tree B were also routed globally: 1.0 gave 6.323 / 0.385 ns at ss and 0.167 ns at ff for
``clk_vec``, B 3.94 / 0.396 and 0.175 ns. Tree F gave 3.942 / 0.425 and 0.229 ns, tree O 3.439 / 0.558 and
0.229 ns with setup at -0.297 ns on the correction pipeline of channel 0, whose launch clock arrived 0.31 ns
after its capture clock, and tree P 3.564 / 0.369 and 0.160 ns with setup at +0.063 ns and hold at ff at
+0.088 ns. Global routing adds 0.1 to 0.16 ns to the mean, most of it on the long distribution nets from
the centre to the taps and from the taps to the roots.

2. What decided
===============

- The trunk stages, the taps in the band and the roots by region took the insertion from 6.1 to about
  3.9 ns at once (tree A). What remained was balance.
- Unpadded, the other clocks lay 0.3 to 1.3 ns before ``clk_vec``, and shift hold at ff read -0.419 ns
  before repair, which took 1,007 buffers against 304 balanced (Design Plan, section 2.4.3). Shift timing
  reached 515 crossing endpoints from ``clk_vec`` to ``clk_smp``, 219 to ``clk_ahb``, 1,191 from ``clk_smp``
  and 2,078 from ``clk_ahb`` to ``clk_vec``.
- The builder puts two levels of buffers below each clock gate and up to three above the gates of a wide
  part, so gated registers ended up to 0.6 ns after the free ones (trees E to M). Gates on roots of their
  own that drive them unbuffered, gates that drive their registers themselves, and a tap of their own for
  the gate roots removed that (trees N to Q).
- A target at the arrival that nine registers in ten reach left the late branches late. The latest branch's
  mean less the tolerance brought the skew of ``clk_vec`` at ss from 0.497 to 0.344 ns (tree P).
- Ideas that failed: moving late branches up a level put them on the tap nets and made every branch of that
  tap later (tree L); skipping the nets below the gates before the builder made it treat the gated registers
  as sinks of the gate root and build four levels of ``clkbuf_4`` above the gates (tree K).

Tree P was routed in full as run 20. Tree Q is the tree of commit 9aa5177.
