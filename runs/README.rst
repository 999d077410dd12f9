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

=====  ==========  ======  ===========  ===================  ==========  ==========  ========  =====  ======  ===========  ============
run    level       commit  stage        WNS core_clk (other)  TNS         hold WNS    overflow  DRC    cells   area um2     record
=====  ==========  ======  ===========  ===================  ==========  ==========  ========  =====  ======  ===========  ============
L1     cfec_lane   4309bb7 placement    +11.0 (tx_fwd_clk    -3,788      +18.4       n/a       n/a    16,043  2,764 synth  lane-01.rst
                                        -53.4)                                                                3,328 placed
=====  ==========  ======  ===========  ===================  ==========  ==========  ========  =====  ======  ===========  ============
