Run 15: integration figures on the signed-off builds
====================================================

Before the release run, the new scripts for the hand-off views, the clock table and the
IR drop fed at the strap ends were run on the builds of run 14, which the head commit
(4aeadc1 to c0523be) rebuilds byte for byte: the content sums of every stage's inputs
were unchanged, and the DEFs are those that run 14 signed off. The clock table read the
SPEFs of run 14's sign-off runs. The release run (run 16) repeats all of it from a
clean checkout.

IR drop fed at the strap ends
-----------------------------

Sign-off holds each rail at its supply along every met5 strap. A second configuration of
each design feeds the 52 straps of each rail at their two ends alone, 104 points a rail,
and was run with ``--only power,ir``. The met5 straps run east to west, so their ends lie at
the west and east edges of the core.

===========================  ======  =======  =======  ==========  ====================
Feed                         Design  vccd1    vssd1    Drop (mV)   Wall time, memory
===========================  ======  =======  =======  ==========  ====================
Whole length (sign-off)      frozen  0.054%   0.055%   1.0, 1.0    run 14
Whole length (sign-off)      ECO     0.054%   0.055%   0.98, 0.99  run 14
Both ends of each strap      frozen  0.405%   0.403%   7.28, 7.25  9.9 min, 4.4 GiB
Both ends of each strap      ECO     0.412%   0.410%   7.41, 7.38  11.3 min, 4.4 GiB
===========================  ======  =======  =======  ==========  ====================

::

   PASS  power        4 of 4 items passed, 381 s
   PASS  ir           2 of 2 items passed, 593 s
         note: static, with ideal supplies: vccd1 at the 104 points of power.sources; vssd1 at the 104 points of power.sources
   figures: power_mw=199.91

The worst points are the SRAMs of the two middle columns (banks 1 and 2, 5 and 6), and the
worst standard cell sees 6.6 mV in the middle column gap. A hand estimate of the straps
alone (2.1 mA a strap over 30.5 ohm, I R / 8) gives 8.1 mV. The block leaves 2.59% of each
rail to the chip.

A probe fed only the outermost strap of each rail along the north and south edges, a
point every 20 um. It dropped 2.52% on ``vccd1`` and 2.57% on ``vssd1`` (45.4 and 46.2 mV),
worst at the west and east ends of the centre band, because the current then crosses each
SRAM row on the ten met4 straps of each rail in the gaps. Its configuration is not kept.

Clock table and insertion split
-------------------------------

``make clock-table`` on both databases with run 14's SPEFs gave these ``clk_core`` arrivals
over 15,277 sinks, without derates, and the latest with the 5% late derate. The ss
figures equal the own clock check of run 14 (3.469 and 0.326 ns, 3.396 and 0.507 ns).

======  ======  ========  =======  =======  =======  ================
Design  Corner  Earliest  Mean     Latest   Skew     Latest, derated
======  ======  ========  =======  =======  =======  ================
frozen  ss      2.994     3.128    3.304    0.310    3.469
frozen  tt      1.700     1.786    1.903    0.203    1.998
frozen  ff      1.160     1.220    1.298    0.137    1.363
ECO     ss      2.752     2.948    3.235    0.483    3.396
ECO     tt      1.583     1.696    1.830    0.247    1.921
ECO     ff      1.079     1.165    1.246    0.166    1.308
======  ======  ========  =======  =======  =======  ================

The split of the latest sink's path at ss is in the floorplan and clocking notes (section
Where the insertion delay goes). The frozen layout on the updated kit was extracted once
more with the updated kit's ss rules for that split, and reproduced run 13's 3.661 ns. The
figure of 1.589 ns for the same path on pin loads alone comes from one session with no
parasitics read, outside the project's scripts.

Hand-off views
--------------

The abstract shrank from 31.1 MB, as the layout tool writes every shape, to 0.24 MB, with
the signal pins as in the DEF, the met5 straps as supply pins and one obstruction per layer
on li1 and met1 to met4 over the outline. Two builds of every view at four threads were
byte-identical. The own checks of the views passed on both designs:

- abstract pins: all 601 signal pins equal the DEF by name, direction, layer, box and edge;
- abstract grid: the 104 met5 shapes lie on the DEF's 104 straps, with no met5 obstruction;
- Liberty view against the flat design, 2,304 port figures per corner, tolerance 15 ps.

======  ======  ========  ========  ========================
Design  Corner  Setup     Hold      Clock to output, late
                (ps)      (ps)      (ps)
======  ======  ========  ========  ========================
frozen  ss      +8.8      -7.5      +9.0
frozen  tt      +5.3      -4.1      +4.0
frozen  ff      -5.4      +5.0      +2.5
ECO     ss      +8.3      -7.0      +9.1
ECO     tt      -5.6      +5.5      +3.9
ECO     ff      -6.5      +6.3      +2.4
======  ======  ========  ========  ========================

The figures are the worst difference of the view from the flat design. The largest setup
and hold differences are at ``ig_data[176]`` and come from the tables' interpolation. The
delay of the clock port's driving cell, which a view must not count into its arcs, is
66 ps at ss, 38 ps at tt and 27 ps at ff, and the faulty case with it counted in fails every
one of its 20 figures. The view's clock-to-output arcs are nominal while its setup and hold
arcs hold the constraints' derates, so the check derates the former by 0.95 and 1.05, as
the chip's timer will.

``signoff run --only rebuilt`` passed on both configurations with the committed views, and
failed with one Liberty value or the LEF changed.

Not checked
-----------

- The Liberty check reads the SPEF that the view was written from, so it tests the model,
  not the extraction. It covers the 576 ``ig_*`` and ``eg_*`` ports; the clock, reset,
  epoch and scan ports and the pin limits are not compared.
- The clock table's SRAM clock pins take the typical view's capacitance at every corner.
- Current density in the grid was spot-checked, not judged: the largest via4 near a strap
  end carries about 1.7 mA a cut against 2.49 mA allowed.
