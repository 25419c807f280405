Run 02: placement density
=========================

With READ_AHEAD_DEPTH set to 4 (RTL eee1eb4), the placer's target density of 0.62 packed
the logic into the middle of the centre band and left its west and east ends and the
ground in front of the SRAMs nearly empty. The cells need only about 30% of the band, so
the packed middle took the routes of the whole design:

   Total  2902841  1089568  37.53%  5 / 3 / 4218
   Tightest area (1642.2, 1131.6) (1669.8, 1159.2) um: 102% of what detailed routing can fill

Fix
---

A lower target density lets the placer spread the logic towards the pins and the fences.
The three runs below use the same netlist.

==================  ==========  ==========  ==========
Figure              0.62        0.50        0.42
==================  ==========  ==========  ==========
WNS (ns)            1.132       1.134       1.066
Overflow (tracks)   4218        1561        1329
Tightest gcells     102%        103%        96%
Cell area (um2)     1,249,371   1,264,615   1,286,220
==================  ==========  ==========  ==========

We took 0.42, which brought every gcell under what detailed routing can fill for 0.07 ns
of slack and 3% more area.

Not checked
-----------

Overflow is that of a global route with 0.5 of met1 and 0.3 of met2 to met4 held back. No
detailed route was run.
