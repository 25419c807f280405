Run 17: hand-off views of release 1.0 read as the chip reads them
=================================================================

The views of the release 1.0 build (run 16b) were put through three new checks, and the
mended views were built from the same databases in a copy of that build. The databases,
netlists, SPEF and Liberty views were not rebuilt, so every figure below rests on the
released layout.

Abstract
--------

A trial top 30 um larger than the block on each side held the 1.0 abstract in R0, with one
net from each of the 601 signal pins to a top pin facing it on the same layer and track.
The router ran global and detailed routing on met1 to met5 with four threads.

==========  ==================  ==========  ===========  ========
Abstract    Pin access errors   Violations  Nets wired   Time
==========  ==================  ==========  ===========  ========
frozen 1.0  none                0           601 of 601   0.7 s
ECO 1.0     none                0           601 of 601   0.7 s
==========  ==================  ==========  ===========  ========

The router takes an obstruction over a pin as part of that pin, and reached each pin on its
own layer from the block's edge. OpenROAD's router, tried on the same tops, found 1,803 planar
access points and no pin without one. Moving the block half a track off the top's grid
changed nothing. We therefore kept the obstructions as they are. The check refuses an abstract
whose ``ig_data[0]`` is set back 1.2 um from the edge::

   [ERROR DRT-0073] No access point for block/ig_data[0] (dargaville_xc).
   FAIL trial route: 2 pin access messages in build/checks/trial_route_bad/trial_route.log

The global router could not repair the antenna of ``ig_data[176]`` on the trial top, which has
no rows for diodes. That pin carries 23.1 um2 of met3 inside the block, against about 0.03 um2
on most pins.

Constraints
-----------

All four 1.0 SDCs were refused from their text, before any timing::

   FAIL handoff sdc: 6 lines reach for another file or the sign-off library; .../func.sdc line 33 calls source: source /opt/signoff/sdc.tcl

Read past that point in a session that refuses other files, they stop at the source line.
With the procedure's words resolved, three ways of naming the reference register were timed
against the project's constraints in the same session (hand-off netlist, SPEF of the corner,
kit Liberty, SRAM view):

=======================================  ============================  ========
Reference register                       Largest port difference       Result
                                         (frozen, ECO)
=======================================  ============================  ========
one for every corner, within 0.94 ps     81.6 ps (tt), 191.0 ps (ss)   refused
sign-off's pick at each corner           173 ps (ss), 135 ps (ss)      refused
the constraints' pick at each corner     0.000 ps, 0.000 ps            passed
=======================================  ============================  ========

The last row is the pick on the hand-off netlist and SPEF, and it passed at every corner and
in both modes.

Hundreds of registers lie within a femtosecond of the mean, but the timer removes the
pessimism of the clock path that the named register shares with each port register, and that
shared path differs between them. Sign-off extracts its own parasitics, so its picks differ
from those on the hand-off SPEF, whose means lie 25 to 64 ps earlier. The views now have one
SDC for each mode and corner. Without its ``set_propagated_clock`` line, the functional SDC
was refused with ports up to 494 ps off at ss.

=========  ======  ===========  ==========  ===================  ==============
Design     Corner  Setup, func  Hold, func  Against sign-off     Port figures
=========  ======  ===========  ==========  ===================  ==============
frozen     ss      0.775 ns     0.381 ns    -231.1 ps, +19.2 ps  1152, equal
frozen     tt      3.882 ns     0.184 ns    -56.0 ps, +27.7 ps   1152, equal
frozen     ff      5.101 ns     0.103 ns    -30.5 ps, +20.1 ps   1152, equal
ECO        ss      0.207 ns     0.390 ns    -262.6 ps, +21.7 ps  1152, equal
ECO        tt      3.859 ns     0.139 ns    -62.9 ps, +6.1 ps    1152, equal
ECO        ff      5.090 ns     0.053 ns    -34.0 ps, +2.1 ps    1152, equal
=========  ======  ===========  ==========  ===================  ==============

Shift mode matched as well (setup 1.023 ns frozen and 0.788 ns ECO at ss). The setup
difference from sign-off is the extraction's: on the worst path, a mixer's multiply, the
first net has 45.9 fF in the hand-off SPEF and 42.6 fF in sign-off's, and the data arrives
0.17 ns later.

GDS
---

========================  ===========================================================
Comparison                Result
========================  ===========================================================
two writes, frozen DEF    same SHA-256 (4e52bfd8...), 216,502,518 bytes each
against 1.0, frozen       same cells (420), layers (53) and shapes; sums differ
against 1.0, ECO          same cells (420), layers (53) and shapes; sums differ
========================  ===========================================================

The write without time stamps took 3 minutes and 0.8 GB. The content comparison of one pair
took 26 seconds.
