.. ----------------------------------------------------------------------------
.. README.rst
.. Table of layout runs
.. ----------------------------------------------------------------------------

==========
Runs
==========

Each row is one run that decided something, with its record beside this file.
Slack is at the slow corner with placement parasitics and ideal clocks, and
hold is the ideal-clock figure. Overflow and DRC are not reached before
routing.

=====  ==========  ===========  ==========  =========  =========  ===========  ==========  ===========================
Run    RTL commit  Stage        WNS (ps)    TNS (ns)   Hold (ps)  Overflow     DRC         Area (cells, um2)
=====  ==========  ===========  ==========  =========  =========  ===========  ==========  ===========================
R01    after       placement    -345        -2,004     +14.5      not routed   not routed  164,561 instances, 22,201
       d4a81ba
R02    7a22b21     placement    -239        -1,007     +13.1      not routed   not routed  101,642 instances, 13,974
R03    030096d     placement    -195        -281       +17.4      not routed   not routed  105,149 instances, 14,234
=====  ==========  ===========  ==========  =========  =========  ===========  ==========  ===========================
