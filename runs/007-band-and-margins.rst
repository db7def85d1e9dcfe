Run 007: engine band density and repair margins
===============================================

Run 007 tried the fix for run 005's congestion and the repair margins that run 006 called for, each judged at
the global route and then routed through ``make final`` on four threads. The netlist was that of run 005.

Changes tried:

- A soft placement blockage over the band between the engine rows, behind each pair of back-to-back macros
  (banks 1 and 2, and bank 3 and the counter, of each tap), at a maximum density of 40, 30, 20 or 10%, during
  global placement only. The pairs are found as south-row macros that stand within 2 um of each other.
- Hold repaired to 10 ps beyond the uncertainty, in place of 3 ps.
- Setup repaired to 15 ps, in place of 0.
- The macro lead request of run 006 (32 and 25 ps), a uniform 22 ps, and 26 and 20 ps.

Results
-------

Overflow is in gcell edges above derated capacity, first from the trial route after placement, then from the
flow's global route. No edge was short of tracks in any trial.

=====  ====  ======  =====  ============  =========  ==========  =====  ========  ============  ======
trial  band  margin  lead   overflow      skew SS    leads SS    setup  hold FF   hold FF       hold
                     asked  place / GRT                          SS     func      shift         buffers
=====  ====  ======  =====  ============  =========  ==========  =====  ========  ============  ======
005    none  0 / 3   45     243 / 288     58.2 ps    24 to 45    +29.3  +14.7     +13.4         2.84%
A      40%   0 / 10  32/25  104 / 113     51.8 ps    18 to 39    +21.2  +16.6     +14.5         4.27%
B      30%   0 / 10  32/25  34 / 89       37.5 ps    8 to 25     +15.5  +15.5     +13.0         4.59%
C      30%   15/10   22     133 / 90      32.5 ps    12 to 22    +30.3  +10.8     +10.5         4.82%
D      30%   15/10   26/20  133 / 128     36.0 ps    12 to 26    +34.8  +12.9     +12.9         4.13%
E      20%   15/10   26/20  85 / 49       30.8 ps    -5 to 19    +38.0  +16.4     +15.3         4.46%
F      10%   15/10   26/20  84 / 78       42.4 ps    20 to 33    +34.0  +16.2     +12.6         4.93%
=====  ====  ======  =====  ============  =========  ==========  =====  ========  ============  ======

Margins are setup / hold in ps, leads are ps ahead of the register mean (negative: after it).

Trial A broke the 50 ps skew target with the very request that gave 36.5 ps in run 006. Its placement moved
the tree's clusters, and the interval macros of tap A came out 38.6 ps ahead of the mean::

  clock_tree: core_clk macro pins  -38.6 ..  -18.1 ps from the register mean
  clock_tree: core_clk  ...  insertion  342.7 ps, skew  51.8 ps

The lead of one request therefore moves by about 10 ps with the placement, in both directions. We lowered the
requests to 26 and 20 ps, so that the largest lead seen stays near 30 ps, and gave the interval read path its
setup margin from the repair instead (trial D onward). Trial B, without the setup margin, had dropped to
+15.5 ps on that path with a smaller lead.

The band's density was chosen at the flow's global route, since the trial route after placement comes before
the tree and hold repair and did not rank the trials the same way (trial B's 34 edges became 89). 20% gave
the fewest edges (49), the best setup, hold and skew, and 0.3% more hold buffers than 30%. 10% pushed the
range logic further out and gave 78 edges and 42.4 ps of skew. The commits are 5c519de (leads), c4cb812 (band
at 30% and the margins) and 4e5938b (band at 20%). Trial D was built a second time from commit c4cb812 and gave
the same layout, and trial E was built again as run 008.

Where the overflow stays
------------------------

At 20% the remaining edges are on M6 along bank 2's pin edge where it meets the band, in both taps, and a few
at the flow table's pin channel. M6 is the only horizontal signal layer over the macros, and bank 2's pins and
the band's wires to the channel beyond meet there.

Detailed routing closed with no violation in every trial. Sign-off was not run on any of them.
