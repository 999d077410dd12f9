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
=====  =========  =======  =========  ====================  ===========  ========  ========  ===  ======  ======  ===========

Cells and area are those of synthesis (um2). (a) T2 ran on the work tree of
6101914 without the late timer restart, which that commit added.
