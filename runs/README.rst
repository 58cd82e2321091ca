Runs
====

Each row is one flow run at full size. Slack is setup at SS (5% derates, 28 ps
of uncertainty, scan flops and clock gates in), from estimated wires after
placement and the clock tree and from extracted ones after routing; the
clocks are ideal after placement. Route figures before the row "views with
wires" are global-routing estimates, since the extraction was not read back
into the timer (see 2026-12-21-views-and-eco). Hold is at SS only up to the first sign-off
and the worse of SS and FF from then on. Overflow counts gcell
edges over the global router's adjusted capacity (25% held back), all of which
still had free tracks unless the row says otherwise. DRC is the router's own
check after detailed routing. Area is that of the standard cells and taps in
the level's own region. Records of the runs that decided something are beside
this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Commit
   * - slice synthesis, Vt trials
     - lattice_slice
     - synthesis
     - (estimate) 0, +4, +2
     -
     -
     -
     -
     -
     - work tree, see 2026-12-21-vt-share
   * - first top placement
     - ivs_engine
     - placement
     - -191.5
     - -484,547
     - +23.6 (ideal)
     -
     -
     -
     - work tree before 5b621c4, see 2026-12-21-first-placement
   * - scan constraints mended
     - ivs_engine
     - placement
     - +26.8
     - 0
     -
     -
     -
     - 15,869
     - work tree before 5b621c4, see 2026-12-21-outline
   * - column 79.5 um, channel rows cut
     - ivs_engine
     - placement
     - +22.7
     - 0
     - +11.2 (ideal)
     -
     -
     - 15,179
     - 5b621c4
   * - first slice route
     - lattice_slice
     - detailed route
     - +19.1
     - 0
     - +14.1
     - 1 edge
     - 14
     -
     - work tree after 4e25841, see 2026-12-21-router-spacing
   * - first top route
     - ivs_engine
     - detailed route
     - +9.4
     - 0
     -
     -
     - 3
     -
     - work tree after 4e25841, see 2026-12-21-router-spacing
   * - CI flow from a clean build
     - lattice_slice
     - detailed route
     - place +47.6, tree +27.7, route +21.0
     - 0
     - +17.2
     - 11 edges after placement, 1 after the tree
     - 0
     - 7,278
     - bb99c33
   * - CI flow from a clean build
     - ivs_engine
     - detailed route
     - place +45.7, tree +28.3, route +11.6
     - 0
     - +8.6
     - 4,929 edges after placement, 1 over its free tracks after the tree
     - 0
     - 15,059
     - bb99c33
   * - slice views behind its clock tree
     - ivs_engine
     - detailed route
     - place +52.7, tree +18.4, route +7.1
     - 0
     - +15.2
     -
     - 0
     - 15,126
     - work tree after 4c9b046, see 2026-12-21-slice-views
   * - first sign-off, slice
     - lattice_slice
     - GDS and sign-off
     - route +10.9, sign-off +23.8
     - 0
     - route +8.1 (FF), sign-off +7.2 (FF)
     -
     - 0, deck clean
     - 7,599
     - 8679cd3, see 2026-12-21-first-signoff
   * - first sign-off, top (memory clocks on gated leaves)
     - ivs_engine
     - GDS and sign-off
     - route +2.6, sign-off +23.9
     - 0
     - route -1.1 (FF), sign-off +4.7 (FF)
     -
     - 0
     -
     - 8679cd3, see 2026-12-21-first-signoff
   * - views with wires, ECO stage
     - lattice_slice
     - GDS and sign-off
     - place +41.3, tree +22.9, route +17.0, sign-off +23.7
     - 0
     - route +7.5 (FF), sign-off +7.1 (FF)
     -
     - 0, deck clean
     - 7,599
     - ad69a71, see 2026-12-21-views-and-eco
   * - views with wires, ECO stage
     - ivs_engine
     - ECO and GDS
     - place +52.5, tree +11.8, route -21.3, ECO +3.0
     - route -1,136.7, ECO 0
     - ECO +5.7 (FF)
     - 2 edges in the ECO's incremental route, with free tracks
     - 0
     - 15,138
     - ad69a71, see 2026-12-21-views-and-eco
   * - sign-off, top (grid before the mesh)
     - ivs_engine
     - GDS and sign-off
     - ECO +3.0, sign-off +7.8
     - 0
     - sign-off +5.6 (FF)
     -
     - 0, deck clean
     - 17,404 (sign-off's cell area)
     - ad69a71, failed on IR drop (11.5%), see 2026-12-21-top-grid
   * - M8 and M9 mesh, bump pads
     - ivs_engine
     - ECO and GDS
     - place +51.0, tree +6.9, ECO +8.9
     - 0
     - ECO +5.8 (FF)
     -
     - 0
     -
     - e0b8c9e, IR drop 2.4%, see 2026-12-21-top-grid
   * - M7 every 5.4 um, sign-off
     - ivs_engine
     - GDS and sign-off
     - place +51.4, tree +7.6, route +9.7, ECO +9.1, sign-off +20.5
     - 0
     - ECO +5.4 (FF), sign-off +5.4 (FF)
     -
     - 0, deck clean
     - 16,861 (sign-off's cell area)
     - 896cf21, SIGNOFF PASS, see 2026-12-21-top-grid
   * - hand-off views read back
     - both
     - hand-off views
     - slice +23.7, top +20.5, as in sign-off
     - 0
     - slice +7.1 (FF), top +5.4 (FF), as in sign-off
     -
     -
     -
     - e434ffb on the layouts of ad69a71 and 896cf21, see 2026-12-21-handoff-readback
   * - scan chains balanced across levels, memories on the balanced tree
     - top
     - GDS
     - place +42.8, tree +24.1, route -0.2, ECO +5.7
     - 0
     - ECO +5.7 (FF)
     -
     - 0
     - 93,268 (flow's design area)
     - 9a7132f on the slice of ad69a71, see 2026-12-21-scan-balance
   * - release run, clean checkout, ``make signoff SIGNOFF_FLAGS=--release``
     - both
     - GDS and sign-off
     - slice +23.7, top +15.2 (sign-off, SS); flat +5.7
     - 0
     - slice +7.1, top +5.6 (FF); flat +5.7
     -
     - 0, deck clean (three seeds each)
     - 7,599 and 16,733 (sign-off's cell area)
     - d89fb93, SIGNOFF PASS at both levels, see 2026-12-21-release
   * - project checks on bad inputs
     - both
     - checks only
     -
     -
     -
     -
     -
     -
     - aedb57d, each check fails on its bad copy, see 2026-12-21-check-failures
   * - chains in the tree's order, on 1.0's placement
     - both
     - ECO
     - slice ECO +28.5 (flow); top tree +3.0, ECO +29.7
     - 0
     - slice +6.5, top +6.7 (flow)
     -
     - 0
     - hold cells 1,348 and 5,787 (1.0: 3,062 and 16,404)
     - work tree after 9426ec5, see 2026-12-22-hold-recovery
   * - chains in the tree's order, hold on extracted wires, full build
     - both
     - ECO
     - slice +28.5, top +24.4 (flow, ECO)
     - 0
     - slice +7.5, top +7.3
     -
     - 0
     - hold cells 1,475 and 4,893; SLVT 17.3% and 19.2%
     - work tree after 9426ec5, see 2026-12-22-hold-recovery
   * - banks one level up their branch
     - both
     - ECO
     - slice +22.7, top +39.8 (flow, ECO)
     - 0
     - slice +6.9, top +8.4
     -
     - 0
     - hold cells 1,293 and 4,800; top SLVT 25.8%, which failed check-vt
     - work tree after 9426ec5, see 2026-12-22-hold-recovery
   * - threshold voltage recovery; buffers that drive logic stay
     - both
     - GDS
     - slice +17.2, top +20.0 (flow, ECO); flat +11.8
     - 0
     - slice +6.8, top +9.1; flat +9.1
     -
     - 0
     - hold cells 1,323 and 4,511; SLVT 7.5% and 7.7%
     - 54289d2, see 2026-12-22-hold-recovery (an earlier build of 863c5df failed equivalence)
   * - sign-off of commit 0006743 from a clean checkout, release bars
     - both
     - GDS and sign-off
     - slice +26.9, top +13.1 (sign-off, SS)
     - 0
     - slice +9.7, top +8.8 (FF)
     -
     - 0
     - 7,430 and 15,664 (sign-off's cell area)
     - 0006743, failed only record (cell area) and with it the top's levels, see 2026-12-22-hold-recovery
   * - release run of 1.1, clean checkout, ``make signoff SIGNOFF_FLAGS=--release``
     - both
     - GDS and sign-off
     - slice +26.9, top +13.1 (sign-off, SS); flat +11.8
     - 0
     - slice +9.7, top +8.8 (FF); flat +9.1
     -
     - 0, deck clean (default draw)
     - 7,430 and 15,664 (sign-off's cell area)
     - 4c15597, SIGNOFF PASS at both levels, hand-off read-back failed 2 of 16, see 2026-12-22-hold-recovery
   * - slice views on the open extraction, top again from its floorplan
     - ivs_engine
     - GDS
     - +20.2 (flow, ECO)
     - 0
     - +3.2 (flow, ECO)
     -
     - 0
     - 15,722 (final DEF); hold cells 5,100
     - work tree after 491ccda, see 2026-12-22-slice-view-wires
   * - release run of 1.1, clean checkout, ``make signoff SIGNOFF_FLAGS=--release``
     - both
     - GDS and sign-off
     - slice +26.9, top +18.0 (sign-off, SS); flat +17.2
     - 0
     - slice +9.7, top +6.2 (FF); flat +5.7
     -
     - 0, deck clean (default draw)
     - 7,430 and 15,722 (sign-off's cell area)
     - 93741a7, SIGNOFF PASS at both levels, hand-off read-back 16 of 16, see 2026-12-22-slice-view-wires
   * - sign-off of both levels with ``--record``, clean clone of 3821643 (release 1.1's layouts)
     - both
     - GDS and sign-off
     - slice +26.9, top +18.0 (sign-off, SS)
     - 0
     - slice +9.7, top +6.2 (FF)
     -
     - 0, deck clean (default draw)
     - 7,430 and 15,722 (sign-off's cell area); top power 362.65 mW with the slices
     - 3821643, SIGNOFF PASS at both levels, rows of signoff.csv
   * - ECO 1 (revision 2) on 1.1's final top, ``make eco-layout``
     - ivs_engine_eco1
     - ECO, routed and filled
     - +20.1 (flow, ECO extraction)
     - 0
     - +2.8 (flow, ECO extraction)
     -
     - 0
     - 215 cells added, 32 removed, none moved; hold cells 5,157
     - 97a272e, see 2026-12-22-eco1-iteration-limit
   * - sign-off of revision 2 with ``--record``, clean clone, beside the slice's run of 3821643
     - ivs_engine_eco1
     - sign-off
     - +18.2 (sign-off, SS); flat +17.2
     - 0
     - +7.1 (FF); flat +5.2
     -
     - 0, deck clean (default draw)
     - 15,741 (sign-off's cell area); 362.68 mW
     - 97a272e, SIGNOFF PASS, rows of signoff.csv
   * - release run of 1.2, clean checkout, ``make signoff SIGNOFF_FLAGS=--release``
     - slice, 1.1 top, revision 2
     - GDS and sign-off
     - slice +26.9, 1.1 top +18.0, revision 2 +18.2 (sign-off, SS); flat +17.2 on both tops
     - 0
     - slice +9.7, 1.1 top +6.2, revision 2 +7.1 (FF); flat +5.7 and +5.2
     -
     - 0, deck clean (default draw)
     - 7,430, 15,722 and 15,741 (sign-off's cell area)
     - 77bef18, SIGNOFF PASS for all three, hand-off read-back 8 of 8 and 16 of 16, see 2026-12-23-release-1.2
   * - spare stage on revision 2's final top, ``make spares-layout`` (80 clusters, ties routed with every other net held)
     - ivs_engine_spares
     - final (ECO)
     - +19.5 (own extraction, SS)
     - 0
     - +2.7 (own extraction, FF)
     -
     - 0 (tie route and whole design)
     - 1,280 cells added (157.5 um2), none moved; 80 nets routed
     - c513ac8, see 2026-12-23-spare-base
   * - sign-off of the spare base, work tree
     - ivs_engine_spares
     - sign-off
     - +16.6 (sign-off, SS); flat +17.2
     - 0
     - +7.0 (FF); flat +5.0
     -
     - 0, deck clean (default draw)
     - 15,899 (sign-off's cell area); 362.68 mW
     - 5ed3094, all checks passed but record (no row yet)
   * - sign-off of the spare base with ``--record``, work tree
     - ivs_engine_spares
     - sign-off
     - +16.6 (sign-off, SS), 1.6 below revision 2 (port reference moved)
     - 0
     - +7.0 (FF)
     -
     - 0, deck clean (default draw)
     - 15,899 (sign-off's cell area); 362.68 mW
     - 03b9ab2, SIGNOFF PASS, rows of signoff.csv, hand-off read-back 12 of 12
   * - revision 3 as a metal-only ECO on the spare base, ``make eco2-patch eco2-layout``
     - ivs_engine_eco2
     - final (ECO)
     - +19.5 (own extraction, SS)
     - 0
     - +2.7 (own extraction, FF)
     -
     - 0 (whole joined design)
     - no cell added, removed, resized or moved; 60 nets routed, M2 to M4 and V1 to V3 changed
     - b7e01b1, see 2026-12-23-eco2-metal-only
   * - sign-off of revision 3 with ``--record``, work tree
     - ivs_engine_eco2
     - sign-off
     - +16.3 (sign-off, SS); flat +17.2
     - 0
     - +6.8 (FF); flat +4.6
     -
     - 0, deck clean (default draw)
     - 15,899 (sign-off's cell area); 362.68 mW
     - 27dd8a2, SIGNOFF PASS, rows of signoff.csv
   * - release run of 1.3, clean checkout, ``make signoff SIGNOFF_FLAGS=--release``
     - slice, 1.1 top, revision 2, spare base, revision 3
     - GDS and sign-off
     - slice +26.9, 1.1 top +18.0, revision 2 +18.2, spare base +18.2, revision 3 +16.4 (sign-off, SS); flat +17.2 on every top
     - 0
     - slice +9.7, tops +6.2, +7.1, +7.1 and +7.1 (FF); flat +5.7, +5.2, +5.2 and +5.1
     -
     - 0, deck clean (default draw)
     - 7,430, 15,722, 15,741, 15,899 and 15,899 (sign-off's cell area)
     - 6eb024f, SIGNOFF PASS for all five, see 2026-12-23-release-1.3
   * - sign-off and hand-off read-back of the slice and 1.1 top, clean checkout after CI
     - lattice_slice, ivs_engine
     - GDS, sign-off, hand-off views
     - slice +26.9, top +18.0 (sign-off, SS); 24 read-back slacks within 0.001 ps
     - 0
     - slice +9.7, top +6.2 (FF)
     -
     - 0, deck clean (default draw)
     - 7,430 and 15,722 (sign-off's cell area)
     - 2c57ed7, SIGNOFF PASS at both levels, see 2026-12-23-handoff-reference-pins
   * - revision 4 as a metal-only ECO on revision 3, ``make eco3-patch eco3-layout``
     - ivs_engine_eco3
     - final (ECO)
     - +19.5 (own extraction, SS)
     - 0
     - +2.8 (own extraction, FF)
     -
     - 0 (whole joined design)
     - no cell added, removed, resized or moved; 10 spares used, 22 nets routed, M2 to M4 and V1 to V3 changed
     - 62dab71, see 2026-12-24-eco3-snapshot-reset
   * - sign-off of the slice and of revision 4 with ``--record``, work tree
     - lattice_slice, ivs_engine_eco3
     - sign-off
     - slice +26.9, revision 4 +16.3 (sign-off, SS); flat +17.2
     - 0
     - slice +9.7, revision 4 +6.8 (FF); flat +5.5
     -
     - 0, deck clean (default draw)
     - 7,430 and 15,899 (sign-off's cell area); 362.68 mW
     - 7919cb9, SIGNOFF PASS at both, rows of signoff.csv, see 2026-12-24-eco3-snapshot-reset
   * - release run of 1.4, clean checkout, ``make signoff SIGNOFF_FLAGS=--release``
     - slice, 1.1 top, revision 2, spare base, revisions 3 and 4
     - GDS and sign-off
     - slice +26.9, 1.1 top +18.0, revision 2 +18.2, spare base +18.2, revision 3 +16.4, revision 4 +16.3 (sign-off, SS); flat +17.2 on every top
     - 0
     - slice +9.7, tops +6.2, +7.1, +7.1, +7.1 and +6.8 (FF); flat +5.7, +5.2, +5.2, +5.1 and +5.5
     -
     - 0, deck clean (default draw)
     - 7,430, 15,722, 15,741, 15,899, 15,899 and 15,899 (sign-off's cell area)
     - bf31a17, SIGNOFF PASS for all six, hand-off read-back 72 of 72 within 0.001 ps, see 2026-12-24-release-1.4

The CI run took 1,610 s from a clean build, early checks included (with the
port entries that the sign-off configurations still lack, see
2026-12-21-slice-views). It synthesized 44,927 cells in the slice and 85,203
at the top, and placed both levels at 62.6% and 63.2% of their regions, with SLVT at 16.1% and
21.0% of the routed cells. Not run in it: hold at FF, the slices' views from a
routed slice (the top used those of the placed slice), and sign-off's own
extraction and timing.

RTL freeze is declared at commit 5176b38, on the RTL of commit a62f107. The
outline is 464.9 x 232.5 um (108,089 um2): four slices of 88.506 x 200.07 um,
channels of 11.96 um, a centre column of 76.5 um, a south band of 28.1 um and a
west strip of 6 um, which give 62.6% in each slice and 63.2% in the top's
region. The CI flow of commit 49460cb, from a clean clone, took 1,965 s to the
final stage with its checks (setup after routing +10.9 ps in the slice and
-4.1 ps at the top), and both levels' routed netlists were proved equal to
the RTL in 26 s and 68 s.
