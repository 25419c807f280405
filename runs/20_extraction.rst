Run 20: the hand-off SPEF against sign-off's extraction
=======================================================

Release 1.0.1's hand-off SPEF timed the block 0.231 ns (frozen) and 0.263 ns (ECO) worse
at ss than the sign-off run. We compared the two extractions of release 1.0.1's routed
layouts, found the cause, and checked the mended hand-off SPEF on the release 1.1 build.

Comparison on release 1.0.1
---------------------------

Both SPEFs come from the same routed design and the same rules file for each corner
(max at ss, nom at tt, min at ff). ``scripts/compare_spef.py`` read them net by net, over all
104,063 nets of the frozen design and over a sample of 2,000 nets (seed 1) of each design.
The ratios are the hand-off SPEF's over sign-off's, at ss unless named:

==========================================  ============  ============
Figure                                      Frozen        ECO
==========================================  ============  ============
Total capacitance, all nets (sum, median)   1.054, 1.171  not run
Sample: ground capacitance                  1.154         1.161
Sample: coupling capacitance                0.898         0.900
Sample: total capacitance (sum)             1.054         1.056
Sample: total capacitance, 5th to 95th pct  1.001-1.482   0.993-1.481
Sample: resistance                          0.965         0.966
Ten worst paths' nets: total capacitance    1.047         1.032
Ten worst paths' nets within 2%             7 of 228      11 of 155
Sample at tt and ff: total capacitance      1.026, 1.018  1.027, 1.020
==========================================  ============  ============

Neither SPEF names layers, so wire length and via count per net were read from the routed
DEF. On nets with 90% or more of their wire on one layer, the hand-off SPEF gives 8.6% more
capacitance per um on met1 and 6.4% on met2, but 2.9% less on met3 and 5.6% less on met4.
A fit over all nets gives about 0.20 fF more for each met1 to met2 via.

Cause
-----

One setting at a time was changed in the layout tool's extraction of the frozen design at ss:

- The same DEF and LEFs that sign-off reads, in place of the flow's database, gave the same
  capacitances.
- The coupling threshold (0.1 fF), merge resistance (50 ohm), coupling model and context
  depth of sign-off's run gave the same SPEF, byte for byte. Other coupling models and
  context depths still gave 3.6 to 5.4% more total capacitance.
- The flow's database carries the platform's cut resistances (via3 0.38 ohm, via4 0.006 ohm),
  against the kit's typical 3.41 and 0.38 ohm. They explain about 1 point of the 3.5%
  difference in resistance, and less than 1 ps of slack.

The difference therefore lies in the layout tool's own extractor, which books more ground
and less coupling capacitance, adds capacitance at each via, and is lighter on the upper
layers. OpenRCX, run on the flow's DEF with the kit's cut resistances, gave sign-off's
figures exactly. Worst functional setup at ss, all timed the same way (ten worst paths):

====================================================  ============  ============
SPEF                                                  Frozen (ns)   ECO (ns)
====================================================  ============  ============
Sign-off's extraction                                 1.0060        0.4691
Hand-off SPEF of release 1.0.1                        0.7758        0.2074
Layout tool with the kit's cut resistances            0.7766        0.2120
OpenRCX on the flow's DEF, platform cut resistances   1.0053        not run
OpenRCX on the flow's DEF, kit cut resistances        1.0060        0.4691
====================================================  ============  ============

Swapping each net's total capacitance between the two files moved the slack with it, and
swapping resistance and nodes did not, so capacitance alone accounts for the 0.23 ns.
Because the tool's SPEF is lighter on met3 and met4, it also put the clock 37 ps earlier on
the worst path's launch register.

Neither extractor was compared with a field solver, so neither is shown to be physically
right. OpenRCX is the one the limits were signed off with, and the hand-off SPEF now comes
from it (``flow/handoff_extract.tcl``).

Liberty views
-------------

The Liberty views are written from the hand-off SPEF. The frozen ss view rebuilt from an
OpenRCX SPEF of release 1.0.1 was compared with the released one arc by arc. The released
view's setup at the inputs was on average 110 ps larger (pessimistic, up to 239 ps), its
hold 99 to 104 ps smaller (optimistic, up to 172 ps), its clock-to-output about 50 ps
earlier (-69 to +133 ps), and its minimum period 126 ps longer. The project's own view check
compares each view with flat timing on the same SPEF, so it could not see this.

Release 1.1
-----------

``make handoff-spef-check`` and ``handoff-eco-spef-check`` compare every net of the
hand-off SPEF with the sign-off run's at every corner and fail on any net whose total
capacitance or resistance differs by more than 2%. ``make spef-compare-bad`` shows the check
refusing a SPEF 5% heavier on one net and a SPEF cut short inside a net.

On the build of run 19, the hand-off SPEF of each design was compared with the sign-off
command's own extraction from its ``--only`` run on the same layout, over every net:

========  ======  =======  ============  ============  =====================
Design    Corner  Nets     Total cap     Resistance    Largest net change
                           (pF)          (kohm)
========  ======  =======  ============  ============  =====================
frozen    ss      104,345  1733.771      17237.831     0 (ratio 1.0000)
frozen    tt      104,345  1584.885      14420.711     0
frozen    ff      104,345  1420.156      12433.145     0
ECO       ss      104,351  1934.039      17238.216     0
ECO       tt      104,351  1768.469      14421.040     0
ECO       ff      104,351  1584.393      12433.433     0
========  ======  =======  ============  ============  =====================

Timed on the hand-off views alone, worst functional setup at ss is 1.189 ns (frozen) and
0.699 ns (ECO), and worst hold at ff 0.067 ns and 0.071 ns, each within 1 ps of the sign-off
run's own timing of the same layout (run 19).

Not run: tt and ff were compared by capacitance only, not timed; the layer figures come from
dominant-layer nets and a fit (r2 of 0.70), not from single-layer extractions.
