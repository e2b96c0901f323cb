.. ----------------------------------------------------------------------------
.. placed_slack_allowance.rst
.. Placed slack allowance from runs R05 to R10
.. ----------------------------------------------------------------------------

======================
Placed Slack Allowance
======================

1 Check
=======

CI reads the worst setup slack of the placed layout at SS, with placement parasitics and ideal clocks
(``make check-placed-slack``), and fails when it lies below the negative of ``PLACED_SLACK_ALLOWANCE_PS`` and no
row of ``signoff/pending`` covers it. Placement parasitics are an estimate, and the clock tree, the repairs after
it and the routed clock ECO still move setup, so a placed miss is no sign-off miss. The allowance must let through
every placement that the recorded runs carried to a met sign-off, and it is derived here from the gap between the
two figures.

2 Recorded runs
===============

The gap is the signed-off worst setup slack at SS less the placed one. The table gives it for runs R05 to R10.

=====  ===================  ===================  =========  ==========================================
Run    Placed WNS (ps)      Signed-off WNS (ps)  Gap (ps)   Source
=====  ===================  ===================  =========  ==========================================
R05    -33.6                -38.9                -5.3       run record R05, sections 2 and 3
R06    not recorded         +0.25                left out   run record R06, section 4
R07    -45.8                +0.65                +46.5      run record R08, section 3; R07, section 3
R08    not recorded         not signed off       left out   run record R08, sections 3 and 4
R09    -56.3                +6.77                +63.1      run record R09, sections 3 and 4
R10    -76.4                +10.56               +87.0      run record R10, sections 2 and 3
=====  ===================  ===================  =========  ==========================================

Run record R06 gives no placed figure. Run record R07 states that its stages before global routing gave the same
databases as R06, but the figure itself was never recorded for R06, so that run is left out. The placed figure of
R07 is the one that run record R08 gives for the placed layout of R07, against which trial A was judged. R08 laid
out trials to global routing only and has no sign-off figure.

In R05 sign-off read 5.3 ps below placement. The gap is therefore no fixed offset, and a placement within the
allowance is not bound to close.

3 Allowance
===========

The allowance is the largest gap, 87.0 ps of run R10, and a margin of 9 ps, 1% of the period: 96.0 ps, taken as
96 ps (11% of the period). The gap moves with each layout: it rose from 46.5 ps in R07 to 63.1 ps in R09 with the
RTL and flow changes of run record R09, sections 1 and 2, and to 87.0 ps in R10, whose placement is 69.8% full
against 65.5% in R09 and whose repairs after the clock tree and global routing recover more. The margin keeps the check from stopping a placement
whose gap is a little wider than any recorded one. Such a layout is still judged at its own figures by the routed
slack check, whose allowance is 9 ps, and by sign-off at zero.

4 Check on a rebuilt layout
===========================

The layout of R09 was built again from an empty build folder at commit 5e9a163, whose RTL and layout scripts are
those of commit 93e83ae, with ``make final views NUM_CORES=4`` and ``signoff run signoff/wfq_sched.toml --only
slack,electrical``. Its figures equal those of R09:

::

    setup WNS -56.3 ps, TNS -8131.8 ps (slow corner, placement parasitics)
    PASS  slack        42 of 42 items passed, 884 s
    figures: period_ns=0.9 setup_slack_ns=0.006769 hold_slack_ns=0.0054

The gap of this build is +63.1 ps, within the allowance of 72 ps. The build also gave R09's cell counts (87,050
synthesized, 111,336 after routing) and its global-route overflow (12 gcell edges). It reproduces the layout of
R09, so it confirms that run's figures but adds no independent point to the derivation.

5 Unchecked
===========

Four runs give both figures, and each new layout so far has widened the gap, R10's by 23.9 ps over R09's, so the
next layout can exceed it. The allowance was not tried against a placement between 87.0 and 96 ps short. The
figures of R10 are those of the trial layout of commit 13a1aca, whose netlist the release build rebuilds.
