Runs
====

One row per run that decided something. Slack is at the slow corner in ps; hold is the worst
hold slack over both corners. "Flow" figures are the flow's own reports; "sign-off" figures are
from the sign-off command's report of that layout.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 9 8 9 10 8 10 10

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - First synthesis, serial hash chains
     - before ``c3276f0``
     - synthesis
     - -714 (estimate)
     - not kept
     - not timed
     - n/a
     - n/a
     - not kept
     - `2026-12-23-synth-hash-trees.rst`
   * - Placement, CAM_DEPTH 40
     - ``c3276f0``
     - placement
     - +40.2
     - 0
     - not timed
     - n/a
     - n/a
     - 9,064 (synthesis)
     - `2026-12-23-place-cam-depth.rst`
   * - Placement, CAM_DEPTH 48
     - ``d2567ae``
     - placement
     - +11.2
     - 0
     - not timed
     - n/a
     - n/a
     - not kept
     - `2026-12-23-place-cam-depth.rst`
   * - First routed layout and whole sign-off
     - ``c5c92af``
     - GDS, sign-off
     - +29.8 (sign-off)
     - 0
     - +7.6 (FF, sign-off)
     - 0
     - 0 router, 444 deck
     - 13,184
     - `2026-12-24-first-signoff.rst`
   * - Scan capture hold on crossings (timing script of the second run, re-run)
     - working tree before ``007d818``
     - timing only
     - n/a
     - n/a
     - +29.3 worst (lockup)
     - n/a
     - n/a
     - n/a
     - `2026-12-24-scan-capture-hold.rst`
   * - Second whole sign-off
     - working tree before ``007d818``
     - GDS, sign-off
     - +17.8 (sign-off)
     - 0
     - +5.8 (FF, sign-off)
     - 0
     - 0 router, 0 deck
     - not kept
     - `2026-12-24-second-signoff.rst`
   * - Last layout, scan-enable repair and macro clock buffers
     - ``007d818``
     - GDS, sign-off of slack, electrical and clocks only
     - +21.6 (sign-off)
     - 0
     - +5.5 (sign-off)
     - 14 edges one track over the reserve, free tracks on each
     - 0 router
     - 13,077
     - this table
   * - Third whole sign-off, last layout
     - ``007d818`` flow, ``82d959d`` bench
     - GDS, sign-off (OPEN: ir, record)
     - +21.6 (sign-off)
     - 0
     - +5.5 (FF, sign-off)
     - 14 edges one track over the reserve, free tracks on each
     - 0 router, 0 deck
     - 13,077
     - `2026-12-24-third-signoff.rst`
   * - Grid trial A: new grid on the third run's routed database (power and IR only)
     - ``7447dc9`` grid, ``007d818`` layout
     - IR only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `2026-12-24-power-grid.rst`
   * - Grid trial B: whole flow with the new grid, previous RTL
     - ``7447dc9`` grid, ``f947cf6`` RTL
     - GDS, sign-off of power and IR only
     - +15.4 (flow)
     - 0
     - +8.0 (flow)
     - 39 edges one track over the reserve, none short of tracks
     - 0 router
     - not kept
     - `2026-12-24-power-grid.rst`
   * - Fourth whole sign-off, CAM_DEPTH 40 and the new grid
     - ``13af684`` flow, bench before ``d538d35``
     - GDS, sign-off (FAIL: crossings entry, IR pending rows; open: record)
     - +18.2 (sign-off)
     - 0
     - +7.0 (FF, sign-off)
     - 26 edges one track over the reserve, none short of tracks
     - 0 router, 0 deck
     - 12,043 (62.9% utilization)
     - `2026-12-24-fourth-signoff.rst`
   * - Recorded whole sign-off (``--record``), same layout
     - ``9fbde57``
     - GDS, sign-off (PASS, 28 checks)
     - +18.2 (sign-off)
     - 0
     - +7.0 (FF, sign-off)
     - 26 edges one track over the reserve, none short of tracks
     - 0 router, 0 deck
     - 12,043 (62.9% utilization)
     - `2026-12-24-recorded-signoff.rst`
   * - Chains rebalanced; recorded whole sign-off (``--record``)
     - ``61cfded``
     - GDS, sign-off (PASS, 28 checks)
     - +18.8 (sign-off)
     - 0
     - +8.2 (FF, sign-off)
     - 25 edges one track over the reserve, none short of tracks
     - 0 router, 0 deck
     - 12,051 (62.9% utilization; 61.3% placed)
     - `2026-12-24-release.rst`
   * - Release run: clean clone, ``.ci/run`` then ``make signoff``
     - ``87ad8c7``
     - GDS, sign-off (PASS, 29 checks) and every project script
     - +18.8 (sign-off)
     - 0
     - +8.2 (FF, sign-off)
     - 25 edges one track over the reserve, none short of tracks
     - 0 router, 0 deck
     - 12,051 (62.9% utilization; 61.3% placed)
     - `2026-12-24-release.rst`
   * - First 1.1 layout: spares, planned decap; whole sign-off
     - ``9af2582`` without the ECO
     - GDS, sign-off (PASS, 29 checks)
     - +19.7 (sign-off)
     - 0
     - +5.3 (FF, sign-off)
     - 25 edges one track over the reserve, none short of tracks
     - 0 router, 0 deck
     - 12,144 (63.1% utilization; 61.5% placed)
     - `2026-12-24-release-1.1.rst`
   * - Hold ECO after routing; recorded whole sign-off (``--record``)
     - ``9af2582``
     - GDS, sign-off (PASS, 28 checks)
     - +17.6 (sign-off)
     - 0
     - +9.0 (FF, sign-off)
     - 28 edges one track over the reserve, none short of tracks
     - 0 router, 0 deck
     - 12,137 (63.0% utilization; 61.5% placed)
     - `2026-12-24-release-1.1.rst`
   * - 1.1 candidate: run with the release bars, working build (setup below 1.0's; superseded)
     - ``a288ac9``
     - GDS, sign-off (PASS, 29 checks, release bars) and every project script
     - +17.6 (sign-off)
     - 0
     - +9.0 (FF, sign-off)
     - 28 edges one track over the reserve, none short of tracks
     - 0 router, 0 deck
     - 12,137 (63.0% utilization; 61.5% placed)
     - `2026-12-24-release-1.1.rst`
   * - Timing ECO (setup, then hold): clean clone, ``make signoff``
     - ``aae8109``
     - GDS, sign-off (PASS, 28 checks; lock not applicable, nothing beside) and every project script
     - +21.9 (sign-off)
     - 0
     - +8.9 (FF, sign-off)
     - 28 edges one track over the reserve after the first route, 61 after the repairs; none short of tracks
     - 0 router, 0 deck
     - 12,155 (63.1% utilization; 61.5% placed)
     - `2026-12-24-release-1.1.rst`
   * - Recorded whole sign-off (``--record``), same clone, locked limits beside
     - ``aae8109``
     - GDS, sign-off (PASS, 28 checks with the lock check), figures to ``runs/signoff.csv`` (``9ceaa80``)
     - +21.9 (sign-off)
     - 0
     - +8.9 (FF, sign-off)
     - 28 after the first route, 61 after the repairs
     - 0 router, 0 deck
     - 12,155 (63.1% utilization; 61.5% placed)
     - `2026-12-24-release-1.1.rst`
   * - Release 1.1 run: clean clone, ``.ci/run`` then ``make signoff SIGNOFF_FLAGS=--release``
     - ``9ceaa80``
     - GDS, sign-off (PASS, 29 checks, release bars) and every project script
     - +21.9 (sign-off)
     - 0
     - +8.9 (FF, sign-off)
     - 28 after the first route, 61 after the repairs
     - 0 router, 0 deck
     - 12,155 (63.1% utilization; 61.5% placed)
     - `2026-12-24-release-1.1.rst`
   * - Release 1.2 ECO: first whole sign-off of the ECO layout, working build
     - ``f776fda``
     - ECO layout, sign-off (FAIL: equiv on the abandon flag, cells_added 2, no record row)
     - +23.1 (sign-off)
     - 0
     - +8.9 (FF, sign-off)
     - ECO session: no overflow
     - 0 router
     - 12,155
     - `2026-12-25-release-1.2.rst`
   * - Release 1.2 ECO: recorded whole sign-off (``--record``), working build
     - ``29d06cd``
     - ECO layout, sign-off (PASS, 29 checks), figures to ``runs/signoff.csv``
     - +20.6 (sign-off)
     - 0
     - +8.9 (FF, sign-off)
     - ECO session: no overflow
     - 0 router, 0 deck
     - 12,155 (63.1% utilization)
     - `2026-12-25-release-1.2.rst`
   * - Release 1.2 run: clean clone, ``make signoff SIGNOFF_FLAGS=--release``
     - ``d1b58b3``
     - 1.1 flow, ECO layout, sign-off (PASS, 30 checks, release bars) and every project script
     - +20.6 (sign-off)
     - 0
     - +8.9 (FF, sign-off)
     - ECO session: no overflow
     - 0 router, 0 deck
     - 12,155 (63.1% utilization)
     - `2026-12-25-release-1.2.rst`
   * - 2.0 first measure: folded 1.2 RTL at 750 ps (``place1``)
     - ``47ae89d``
     - placement
     - -101.3
     - -15,923
     - not timed
     - n/a
     - n/a
     - not kept
     - `2026-12-25-speed-grade-2.0.rst`
   * - 2.0 learning port stage (``place2``)
     - ``a6f72df``
     - placement
     - -7.0
     - -7.0
     - not timed
     - n/a
     - n/a
     - not kept
     - `2026-12-25-speed-grade-2.0.rst`
   * - 2.0 rebalancer and compare fixes, pins by region (``place3``)
     - ``b7ba0af``
     - placement
     - +36.1
     - 0
     - not timed
     - n/a
     - n/a
     - not kept
     - `2026-12-25-speed-grade-2.0.rst`
   * - 2.0 whole flow, modes read twice in the timing ECO (``flow1``)
     - ``b7ba0af`` with the flow edit
     - final
     - -280.2 (flow)
     - not kept
     - +10.1 (flow)
     - 53 edges
     - 0 router
     - not kept
     - `2026-12-25-speed-grade-2.0.rst`
   * - 2.0 port reference fixed, full second global route (``flow2``)
     - ``db4858b`` with the second route
     - final, sign-off slack and clocks
     - +25.6 (sign-off)
     - 0
     - +9.2 (sign-off)
     - 86 edges
     - 0 router
     - not kept
     - `2026-12-25-speed-grade-2.0.rst`
   * - 2.0 keep-out capacity released to the global route (``flow3``)
     - ``db4858b`` with the setting
     - global route
     - not timed
     - not timed
     - not timed
     - 118 edges
     - n/a
     - n/a
     - `2026-12-25-speed-grade-2.0.rst`
   * - 2.0 global route passes, hold before the route (``flow5``)
     - ``db4858b`` with each setting
     - global route
     - not timed
     - not timed
     - not timed
     - 53 and 55 edges
     - n/a
     - n/a
     - `2026-12-25-speed-grade-2.0.rst`
   * - 2.0 clock tree with ``-max_skew 20`` (``flow6``)
     - ``db4858b`` with the setting
     - final
     - +11.6 (flow)
     - 0
     - +10.1 (flow)
     - 41 edges
     - 0 router
     - not kept
     - `2026-12-25-speed-grade-2.0.rst`
   * - 2.0 candidate, first recorded whole sign-off, 200 pF decap, working build
     - ``3e59989``
     - sign-off (FAIL: the rows for the checks that need the BIST runs not yet written)
     - +28.9 (sign-off)
     - 0
     - +8.8 (FF, sign-off)
     - 53 edges
     - 0 router, 0 deck
     - 12,459 (63.6% utilization)
     - `2026-12-25-speed-grade-2.0.rst`
   * - 2.0 candidate, recorded whole sign-off (``--record``), 215 pF decap, working build
     - ``b8c4b48``
     - sign-off (OPEN: the three BIST runs and the checks that need them, listed)
     - +28.9 (sign-off)
     - 0
     - +8.8 (FF, sign-off)
     - 53 edges
     - 0 router, 0 deck
     - 12,457 (63.6% utilization)
     - `2026-12-25-speed-grade-2.0.rst`
   * - 2.0 entry macros' write enable through a kit buffer (``flow8``)
     - ``4864394``
     - final
     - +30.5 (flow)
     - 0
     - +9.9 (flow)
     - 31 edges
     - 0 router
     - not kept
     - `2026-12-25-speed-grade-2.0.rst`
   * - 2.0 final layout, recorded whole sign-off (``--record``), clean clone
     - ``4864394``
     - sign-off (OPEN: the three BIST runs and the checks that need them, listed) and every project script
     - +32.6 (sign-off)
     - 0
     - +8.3 (FF, sign-off)
     - 31 edges
     - 0 router, 0 deck
     - 12,459 (63.6% utilization)
     - `2026-12-25-speed-grade-2.0.rst`
   * - 2.0 layout with the BIST window counted from the TAP update, recorded whole sign-off (``--record``), clean clone
     - ``6de5c8a``
     - sign-off (PASS, 29 checks) and every project script
     - +32.6 (sign-off)
     - 0
     - +8.3 (FF, sign-off)
     - 31 edges
     - 0 router, 0 deck
     - 12,459 (63.6% utilization)
     - `2026-12-25-bist-window.rst`
   * - Release 2.0, ``make signoff`` with the release bars (``--release``), clean clone, bench locked
     - ``f9ec96e``
     - sign-off (PASS, 30 checks with lock and record) and every project script
     - +32.6 (sign-off)
     - 0
     - +8.3 (FF, sign-off)
     - 31 edges
     - 0 router, 0 deck
     - 12,459 (63.6% utilization)
     - `2026-12-25-release-2.0.rst`
   * - Release 2.1 ECO on the 2.0 layout, recorded sign-off of ``signoff/colne_hte_1333_eco.toml`` (``--record``)
     - ``9490174``
     - sign-off (PASS, 30 checks with frozen and faults); 4 nets rerouted, no cell changed
     - +32.6 (sign-off)
     - 0
     - +8.3 (FF, sign-off)
     - 31 edges (2.0's global route)
     - 0 router, 0 deck
     - 12,459 (63.6% utilization)
     - `2026-12-25-release-2.1.rst`
   * - Release 2.1, ``make signoff`` with the release bars (``--release``), clean clone
     - ``a7331a2``
     - sign-off (PASS, 31 checks with lock, record and frozen) and every project script
     - +32.6 (sign-off)
     - 0
     - +8.3 (FF, sign-off)
     - 31 edges (2.0's global route)
     - 0 router, 0 deck
     - 12,459 (63.6% utilization)
     - `2026-12-25-release-2.1.rst`
   * - Release 2.2 gate 1, macro clock gates alone, whole sign-off
     - ``ceb4246``
     - sign-off (FAIL: electrical, the scan-mode level's slew; record); 151.5 mW
     - +30.6 (sign-off)
     - 0
     - +8.6 (FF, sign-off)
     - 76 edges
     - 0 router, 0 deck
     - 12,374
     - `2026-12-26-release-2.2.rst`
   * - Release 2.2 gate 3, with the register gating, whole sign-off
     - ``088ea56``
     - sign-off (FAIL: rtl, an unmapped memory); 148.1 mW
     - +17.9 (sign-off)
     - 0
     - +9.3 (FF, sign-off)
     - 129 edges
     - 0 router, 0 deck
     - 12,979
     - `2026-12-26-release-2.2.rst`
   * - Release 2.2 candidate (gate 4), recorded sign-off (``--record``) and every project script
     - ``8669d38``
     - sign-off (PASS, 29 checks); 146.8 mW; BIST 167.0 mW
     - +27.7 (sign-off)
     - 0
     - +8.4 (FF, sign-off)
     - 141 edges
     - 0 router, 0 deck
     - 12,596 (63.8% utilization)
     - `2026-12-26-release-2.2.rst`
   * - Release 2.2, ``make signoff`` with the release bars (``--release``), clean clone
     - ``67b8eb8``
     - sign-off (PASS, 30 checks with lock, record and the power goal) and every project script; 146.8 mW
     - +27.7 (sign-off)
     - 0
     - +8.4 (FF, sign-off)
     - 141 edges
     - 0 router, 0 deck
     - 12,596 (63.8% utilization)
     - `2026-12-26-release-2.2.rst`
