.. ===========================================================================
.. README.rst : table of layout and sign-off runs
.. ===========================================================================

####
Runs
####

Each run that decided something has a short record in this folder. The
table below lists every run of the full-size design in order. Slack is at
the slow corner (SS, 0.63 V, 100 C) in ps, from placement parasitics with
ideal clocks until a clock tree exists. Overflow and DRC columns stay empty
until a run reaches global and detailed routing.

=====  =========  =======  =========  ====================  ===========  ========  ========  ===  ======  ======  ===========
run    level      commit   stage      WNS core_clk (other)  TNS          hold WNS  overflow  DRC  cells   area    record
=====  =========  =======  =========  ====================  ===========  ========  ========  ===  ======  ======  ===========
L1     cfec_lane  4309bb7  placement  +11.0 (tx_fwd_clk     -3,788       +18.4     n/a       n/a  16,043  2,764   lane-01.rst
                                      -53.4)
T1     cfec_top   4f4bdb0  placement  -607.7                -242,064     +20.4     n/a       n/a  37,084  56,428  top-01.rst
T2     cfec_top   (a)      placement  -498.0                -36,816      +15.7     n/a       n/a  37,575  56,523  top-01.rst
T3     cfec_top   6101914  placement  -588.7                -51,961      +22.1     n/a       n/a  37,575  56,523  top-01.rst
L2     cfec_lane  08cb2d8  routed     +82.8 (TX +4.3 /      0            +7.3      none      0    16,043  2,764   lane-02.rst
                                      +7.1 hold)
L3     cfec_lane  6ab2fe6  sign-off   +83.9 (TX +13.6 /     0            -3.4      none      0    16,015  3,549   lane-03.rst
                                      -3.4 hold)
T4     cfec_top   (b)      placement  -505.0                -133,729     +21.0     n/a       n/a  42,379  59,493  top-02.rst
T13    cfec_top   5fc9d5a  placement  +43.3                 0            +14.4     n/a       n/a  41,943  n/a     top-02.rst
C6     cfec_top   a01d840  clock      -17.5 (estimated)     -99.2        +10.0     26%       n/a  41,943  n/a     top-03.rst
                           tree, GR                                                (C5)
G9     cfec_top   c63ee1f  global     +5.8                  0            +10.1     0         n/a  54,776  n/a     top-04.rst
                           route
F11    cfec_top   1c020fc  routed     -6.1 (sign-off +2.7)  -6.1         +6.0      0         0    54,776  13,266  top-04.rst
L10    cfec_lane  ff4107d  sign-off   +6.1 (TX window)      0            +5.6      none      0    16,015  3,544   lane-05.rst
                                      PASS
G27    cfec_top   45aaca5  routed     +5.5 GR, +1.3         0            +7.5      0         0    54,776  13,212  top-05.rst
                                      sign-off
S1     cfec_top   45aaca5  sign-off   +1.3 (FAIL, 20        0            +7.5      0         0    54,776  13,212  top-05.rst
                                      passed)
L11    cfec_lane  686b74d  sign-off   +6.0 (TX window)      0            +5.8      none      0    16,015  3,584   lane-05.rst
                                      PASS
S2     cfec_top   45aaca5  sign-off   (--only: port skew    n/a          n/a       0         n/a  54,776  13,212  top-06.rst
                           checks     69 ps over 33.8)
G31    cfec_top   9cfb142  routed     +9.6 flat, block      0            +9.4      2 edges   0    54,923  n/a     top-06.rst
                                      skew 94.0
L12    cfec_lane  9cfb142  sign-off   +6.0 (TX window)      0            +5.8      none      0    16,015  3,584   top-06.rst
                                      PASS
S3     cfec_top   9cfb142  sign-off   +8.2 (OPEN, 26        0            +8.9      2 edges   0    54,899  14,086  top-06.rst
                                      passed)
G32    cfec_top   4175388  routed     +9.6 flat, block      0            +2.2      1 edge    0    54,899  n/a     top-07.rst
                                      skew 96.4
L13    cfec_lane  cc20dc5  sign-off   +6.0 (TX window)      0            +5.8      none      0    16,015  3,584   top-07.rst
                                      PASS
S4     cfec_top   cc20dc5  sign-off   +8.2 (OPEN, 26        0            +0.5      1 edge    0    54,899  12,630  top-07.rst
                                      passed)
E3     cfec_top   9cfbec0  ECO,       +8.2 (203 added, 96   0            +0.4      n/a       0    54,905  12,643  top-08.rst
                           routed     removed, 0 moved)
L14    cfec_lane  4e3e472  sign-off   +6.0 (TX window)      0            +5.8      none      0    16,015  3,584   top-08.rst
                                      PASS
S5     cfec_top   4e3e472  sign-off   +8.2 (FAIL, 23        0            +0.4      n/a       0    54,905  12,643  top-08.rst
                           (ECO)      passed, bench
                                      patch missing)
L15    cfec_lane  cbc4bf8  sign-off   +6.0 (TX window)      0            +5.8      none      0    16,015  3,584   top-08.rst
                                      PASS
S6     cfec_top   cbc4bf8  sign-off   +8.2 (OPEN, 27        0            +0.4      n/a       0    54,905  12,643  top-08.rst
                           (ECO)      passed)
L16    cfec_lane  (c)      routed     see record            see record   see       see       n/a  16,015  n/a     top-09.rst
                                                                         record    record
L17    cfec_lane  (c)      routed     see record            see record   see       see       n/a  16,015  n/a     top-09.rst
                                                                         record    record
L18    cfec_lane  (c)      sign-off   +5.7 (TX window),     0            +7.2      none      0    16,015  n/a     top-09.rst
                           (--only)   all but record
L19    cfec_lane  (c)      routed     see record            see record   see       see       n/a  16,015  n/a     top-09.rst
                                                                         record    record
L20    cfec_lane  (c)      routed     see record            see record   see       see       n/a  16,015  n/a     top-09.rst
                                                                         record    record
P1     cfec_lane  (c)      routed     see record            see record   see       see       n/a  16,015  n/a     top-09.rst
                                                                         record    record
P2     cfec_top   (c)      routed     see record            see record   see       see       n/a  n/a     n/a     top-09.rst
                                                                         record    record
L21    cfec_lane  eee2c78  sign-off   +5.8 (TX window)      0            +5.6      none      0    16,015  3,505   top-09.rst
                                      PASS
S7     cfec_top   eee2c78  sign-off   +5.0 (OPEN, 26        0            +2.0      n/a       0    54,763  12,770  top-09.rst
                                      passed)
L22    cfec_lane  a6e7f3e  sign-off   +5.8 (TX window)      0            +5.6      none      0    16,015  3,505   top-09.rst
                                      PASS
S8     cfec_top   a6e7f3e  sign-off   +5.0 (OPEN, 26        0            +2.0      n/a       0    54,763  12,770  top-09.rst
                                      passed)
E1-E4  cfec_top   d20d135  clock      tree stage, one       n/a          see       n/a       n/a  n/a     n/a     top-09.rst
                  (d)      tree, GR   change taken back                  record
E5-E8  cfec_top   d20d135  GR         hold buffer           n/a          see       n/a       n/a  n/a     n/a     top-09.rst
                  (d)                 attempts                           record
W1     cfec_top   399a6d0  routed     +5.2                  0            -7.4      0         0    55,435  n/a     top-10.rst
W2     cfec_top   56a416e  routed,    +5.1                  0            +3.0      0         0    55,435  n/a     top-10.rst
                           hold ECO
B2     both       a6e7f3e  power      release 2.0 built     n/a          n/a       n/a       n/a  n/a     n/a     top-10.rst
                           only       again
L23    cfec_lane  5857f5c  sign-off   +7.3 (TX window)      0            +4.6      none      0    16,068  3,533   top-10.rst
                                      PASS
S9     cfec_top   5857f5c  sign-off   +3.9 (FAIL: own       0            +3.0      n/a       0    55,435  12,611  top-10.rst
                                      power goal)
L24    cfec_lane  acf62a7  sign-off   +7.3 (TX window)      0            +4.6      none      0    16,068  3,533   top-10.rst
                                      PASS
S10    cfec_top   acf62a7  sign-off   +3.9 (OPEN, 25        0            +3.0      n/a       0    55,435  12,611  top-10.rst
                                      passed)
=====  =========  =======  =========  ====================  ===========  ========  ========  ===  ======  ======  ===========

Cells and area are those of synthesis (um2). (a) T2 ran on the work tree of
6101914 without the late timer restart, which that commit added. (b) T4
ran on the work tree before 6f33467. L3's, F11's and L10's areas are
routed cell areas (F11 without fill, taps and macros), as is S3's. L12
and S3 are release 1.0, L13 and S4 release 1.1, each made by make signoff
from a clean checkout. L14 and S5 are release 1.2's, from a clean checkout
of 4e3e472, S5 on the ECO's top (routed cells and area), and L15 and S6
the same release from a clean checkout of cbc4bf8 in one ``make signoff``.
(c) L16 to L20, P1 and P2 ran in work trees between commits 9a99795 and
b49178b; their record gives what each measured. L21 and S7 are release
2.0's first release run, L22 and S8 its release run of a6e7f3e (the same
layouts), S7 with routed cells and area; B1 (release 1.2
built again from cbc4bf8 for its power at SS and FF and its lane's slack
at TT), X1 and X2 (the extraction comparisons) are analyses and are in
their record. (d) E1 to E8 ran in clones of the commit, whose flow is eee2c78's, each with one
change (section 6.4 of their record). E1 to E3 and the
function run F1 are in their record; E3's routed top is the same file as
S5's, and its hold is sign-off's (S5). The hold runs H1 to H9 are in their record. T5 to T12 and C1 to C5 are in their records. W1 and W2 ran in the work tree on the RTL of release 2.1, W1
before the top's hold ECO step and W2 with it; their slack is the flow's
final report (setup at SS, hold at FF). B2 built release 2.0 again from
a6e7f3e for an instance-by-instance power comparison. L23 and S9 are
release 2.1's first release run, L24 and S10 its release run of acf62a7.
