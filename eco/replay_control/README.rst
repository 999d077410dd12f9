.. ===========================================================================
.. README.rst : replay-control ECO of release 1.2
.. ===========================================================================

#####################
Replay-control ECO
#####################

1 Change
========

Release 1.2 adds REPLAY_FORCE at 0x014 and turns the replay timer off at a
REPLAY_TIMEOUT of 0 (Cunner-FEC specification, section 6.3, and the
interface specification, sections 4 and 5). The change is made on the
routed top of release 1.1, whose RTL, bench and flow stay as they are.

2 Files
=======

The files of this folder are listed below.

=====================  =======================================================
file                   content
=====================  =======================================================
``rtl.patch``          the RTL change: the AHB slave's decode of 0x014, each
                       group's force strobe, and the retry's held force
                       request folded into the replay timer's due flop
``tb.patch``           the top bench's six runs of the change, and release
                       1.1's registers run expecting OKAY and 0 at 0x014
``design.json``        the patched copy's design, with release 1.1's twelve
                       bench runs
``design_runs.json``   the same design with the six runs of the change
=====================  =======================================================

``make eco-source`` applies both patches to a copy of ``rtl/`` and ``tb/``
in ``build/eco/replay_control/src/``, and ``make eco`` builds the ECO's
routed top and views from release 1.1's (``tools/eco.mk``). The sign-off
configuration is ``signoff/cfec_top_replay_control.toml``. ``make
bench-eco`` runs its bench check on both design files.

3 Bench runs of the change
==========================

Each run checks every flit delivered at the partner, in order and once per
group, against the bench's reference of what was written.

=====================  =======================================================
run                    what it checks
=====================  =======================================================
force_traffic          a forced replay in mid-traffic in every group, with
                       duplicates discarded at the partner and G_REPLAYS
                       counting the force
force_nak              forces swept in time across a provoked nak, so that
                       some attempts meet it in one cycle; one or more
                       replays accepted as the outcome table allows
force_expiry           forces swept across a timer expiry likewise
force_dropped          a force with nothing to replay and a force during a
                       restart exchange, both dropped with no count
force_resets           REPLAY_FORCE in the first cycle after hresetn and after
                       core_rst_n, and while core_rst_n is asserted (ERROR)
timeout_off            REPLAY_TIMEOUT 0 with a single loss recovered by its
                       nak, and a double loss of one flit that stalls the
                       group until a force recovers it
=====================  =======================================================

Every run of the change was seen to fail on release 1.1's RTL, at its
first access of 0x014 (ERROR) or, in timeout_off, with 302 replays at a
timeout of 0. Copies of the bench that pass over the ERROR showed the later
checks fire there too, and the stall check failed on the patched RTL with
the timer left on. All six runs pass with seeds 1 to 8 on the patched RTL.

Two outcomes of the specification are not reached from the ports. A
second force joining a held one needs two writes within three core
cycles, and AHB writes are at least ten hclk cycles apart. A force dropped
because R or K is set looks at the ports like one dropped with nothing to
replay, since the restart clears the pointers, so the runs check only that
no replay follows.
