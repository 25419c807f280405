Run 07: congestion in the middle of the band
============================================

The first global route after the clock tree (RTL 249d1ff, density 0.30, shares held back for
the detailed router of 0.45 on met1, 0.3 on met2, 0.2 on met3 and 0.15 on met4) overflowed
by 1459 tracks, nearly all of it on the horizontal layers::

   met1            807634        353566           43.78%             2 /  0 / 601
   met3            743682        356659           47.96%             2 /  0 / 666
   met4            568396        153492           27.00%             0 /  1 / 30
   [INFO GRT-9011] Tightest area (1380.0, 883.2) (1407.6, 910.8) um: 100% of what detailed routing can fill

Cause
-----

Binned by 200 um, the overflow lies in the middle of the band (x 1200 to 1600 um, y 800 to
1400 um). The nets through those gcells belong to the read scheduler (4236 of them) and the
flow table (561), or are top-level nets between them and the outputs and banks. The
scheduler joins every output, the flow table and all eight banks, and the flow table
every aligner and bank. Data flows west to east, so only met1 and met3 carry the load, while
met4 stays a quarter full. Setup missed by 0.361 ns on the flow table to scheduler paths,
before any repair on routed estimates.

Fixes
-----

- The cells of the read scheduler keep two free sites at each side in placement, and those of
  the flow table one.
- Timing is repaired once more on the global routes, setup with 0.2 ns of margin and hold with
  0.1 ns, before the antenna repair.
- Met3 has no cell pins, so its held-back share is 0.05 in place of 0.2.
- The flow's constraints bound the reset paths through the synchroniser bypass by the shift
  mode's 10 ns. At 8 ns they failed by 1.0 ns on 2838 ends once the reset tree was buffered,
  though those paths exist only in shift mode.
- The router runs 100 rounds against congestion in place of ending early.

==========================================  ==========  ========  ==========  ===================
Change                                      Overflow    Tightest  WNS (ns)    Insertion (ns)
==========================================  ==========  ========  ==========  ===================
none                                        1459        100%      -0.361      3.33 - 3.52
scheduler padded by 1, repair on routes     360         98%       0.880       3.71 - 3.89
scheduler 2, flow table 1                   261         97%                   3.79 - 3.97
and met3 share 0.1                          113         98%       0.514       3.79 - 3.97
and met1 0.4, met2 0.25                     55          102%                  3.79 - 3.97
flow table 2, met1 0.45, met2 0.3           61          96%       -1.002 (1)  4.35 - 4.50
flow table 1, met3 0.05, reset bounds       151         98%       0.760       3.66 - 3.90
==========================================  ==========  ========  ==========  ===================

(1) After the tree, on the reset paths named above.

Overflow is counted after the repair's incremental route, against the capacity less the
held-back shares. Insertion is the clock check's figure (slow corner, 5% late derate) at the
tree of that run. Tightest is the global router's estimate of the fullest gcell against what
detailed routing can fill.

Every run still overflows the held-back share by some tracks, and none overflows the full
capacity of any gcell edge (GRT-9010: "all have free tracks"). Padding the flow table by two
sites came nearest but moved the tree builder's latency to 4.50 ns, and lowering the met1 and
met2 shares pushed the tightest gcell to 102%. We routed the last row, whose tightest gcell is
at 98%, in detail (run 08), and it routed with no violation. The flow now stops only where an
edge overflows its full capacity. The overflow picture is ``congestion.png``.

Not checked
-----------

Each point is one placement. The overflow picture is drawn from the router's own list of
edges over the held-back share, since openroad's heat map stays empty on a DEF.
