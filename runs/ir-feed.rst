Feed model and tracker band for the IR drop
===========================================

The locked limits now count every macro at its own Liberty power at the workload's activity,
with no power added on top. On the layout of commit 279ae4e that gave 45.5 mW for the block,
36.1 mW of it in the macros: 2.29 mW for each ``fakeram_256x64`` and 4.44 mW for each
``fakeregfile_64x64``, whose two clock pins each draw about 2.2 mW. Every macro is above the
specification's 2.0 and 1.5 mW. The static drop still missed 3% on both rails with the old feed
model, in which each bump site fed one point of the nearest strap.

The track shares in the table come from the grid script before its fix (review R26), which
read the wire width as 0 and counted overlapping keep-outs twice; on the closing layout the fixed
script gives 25.3% of M6 and 33.8% of M7 for attempt 3c, and 32.8% of M7 without the band.
Attempts 2 and 3 were routed from different netlists (279ae4e and the R18 RTL), so their drops
differ by more than the band (review R25).

Every figure below comes from ``signoff run signoff/lap.toml --only power,ir`` with its own
``--out``, on a routed layout, and the drop is judged against the typical corner's 0.7 V (3% is
21 mV). Timing is the flow's own report after extraction, setup at SS and hold at FF.

Where the drop comes from
-------------------------

The worst points on both rails are tracker macros. The sign-off's voltage file reports a macro
at its centre, and its current file gives the current in every grid segment, so the drop at a
tracker splits up as follows (attempt 2, the tracker with the worst drop of each rail):

- The climb along the M7 straps over the tracker, from its centre up to the rows above, where
  the M6 straps take the current sideways. Summed as current times resistance over the
  tracker's straps (0.737 ohm/um for a 0.544 um strap), that is 25 to 27 mV of the 30.5 mV on
  VDD and the 32.1 mV on VSS. The straps over a tracker carry up to 2.4 mA each at its top edge.
- Everything else: the macro's own M4 stripes, the via stacks, the M6 straps and the fed strap
  down to its pad. A tracker that lies under a pad of the net drops only 4.9 to 8.7 mV in all,
  which bounds this part.
- The M1 rails add little: the median cell drop is 0.64 mV and the 99th percentile about
  10 mV, both near the trackers.

A tracker draws 6.3 mA a rail over 28 um of height, and the checkerboard of the two rails' sites
puts at most one net's pads over any macro, so on the other net the current always climbs the
tracker's own straps first. That climb is what each attempt below works on.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - layout
     - VDD drop
     - VSS drop
     - M6 / M7 tracks
     - overflow
     - setup / hold
   * - before: one point a site, sites at (25, 25) and (50, 50)
     - 279ae4e
     - 6.35% (44.4 mV)
     - 8.01% (56.1 mV)
     - 23.6% / 31.3%
     - 0
     - +46.2 / +11.6 ps
   * - 1: pads of 20 um over every strap under them, same sites
     - 279ae4e
     - 3.98% (27.8 mV)
     - 4.77% (33.4 mV)
     - 23.6% / 31.3%
     - 0
     - +46.2 / +11.6 ps
   * - 1b: pads, rows of sites across the tracker band
     - 279ae4e
     - 3.93% (27.5 mV)
     - 4.69% (32.8 mV)
     - 23.6% / 31.3%
     - 0
     - +46.2 / +11.6 ps
   * - 2: pads, a column of each net over the middle of each tracker pair
     - 279ae4e
     - 4.36% (30.5 mV)
     - 4.58% (32.1 mV)
     - 23.6% / 31.3%
     - 0
     - +46.2 / +11.6 ps
   * - 3a: attempt 2 and band straps up to 20 um above the trackers
     - R18 RTL, band
     - not run
     - not run
     - 23.6% / 35.1%
     - 126% near (147, 32)
     - stopped at global route
   * - 3b: attempt 2 and band straps up to 3 um above the trackers
     - R18 RTL, band
     - 3.50% (24.5 mV)
     - 4.00% (28.0 mV)
     - 23.6% / 32.9%
     - 0
     - +38.8 / +10.3 ps
   * - 3c: attempt 2 and band straps over the trackers only
     - R18 RTL, band
     - 4.33% (30.3 mV)
     - 4.32% (30.2 mV)
     - 23.6% / 32.5%
     - 0
     - +37.1 / +11.9 ps

- **Attempt 1** changes the feed model only. A bump lands on a pad whose via array meets every
  M7 strap of its net under it, so the sign-off gets points 2 um apart on each such strap over
  the pad's height. The pad is 20 um, the widest that leaves room between sites 35 um apart.
  It nearly halved the drop on both rails.
- **Attempt 1b and 2** move the lattice against the block, which is a duty of the parent that
  the specification and the integration notes state. Rows across the tracker band changed
  little. Columns over the tracker pairs put every tracker under one net's pad and within 3 um
  of the other's, but the other net still climbs the tracker's straps, so the worst tracker
  moved and the drop stayed. We kept this site map because it feeds every tracker on one net
  directly and both rows cross the tracker band and the table row.
- **Attempt 3** adds M7 straps over the trackers, one in each gap between the grid's straps,
  0.104 um from its neighbours, which doubles each net's straps over a tracker. Each band strap
  takes the via stacks of the strap to its west, moved 0.648 um across. Reaching 20 um above
  the trackers, the band took the M7 tracks that routes around the trackers' corners need, and
  global routing overflowed. Reaching 3 um above, it routed and cut the drop by 0.9 and 0.6
  points, but the copied stacks in the rows above and next to the trackers' top stripes merged
  with their neighbours' into bent M5 and M6 shapes (120 markers of M5.AUX.3 and 104 of
  M6.AUX.3 in the deck's 72 windows), so 3c keeps the band and its stacks 2 um inside the
  trackers. LVS passed on 3b.

Attempt 3c passed DRC in the deck's default 72 windows and LVS, and the drop came out at 4.33%
on VDD and 4.32% on VSS. Runs of ``--only drc`` with seeds 2 and 3 on that layout then found 100
and 208 bent M5 and M6 shapes (M5.AUX.3, M6.AUX.3) at the copied stacks inside the trackers, at
y = 6.1 and 14.5 um, in windows that the default seed does not draw. A review of the change also
showed that the band straps carry little current (review R25). The band was taken out, and the
closing layout has the grid of 279ae4e with the feed model and site map of attempt 2; its drop
is in the fourth whole run's record (``signoff-run4.rst``).

The row stays in ``signoff/pending`` with the closing layout's figure. What limits it is the
tracker's own height: 28 um of 0.544 um straps, which is the widest M7 the kit's width table
allows, carrying a third of the tracker's current each. A further step would need the tracker's current to leave
sideways at its own height, which M6 over the macros could give if its straps were placed on
the macros' own supply stripes and cut around the rows' rail stacks, or pads of both nets over
every tracker, which a checkerboard of 20 um pads at 35 um cannot give.

Attempt 4: macro clock gates
----------------------------

Release 1.1 takes the current away instead. Each macro port is clocked only when used
(``rtl-freeze.rst``), so on the workload a tracker bank draws 0.542 mW instead of 4.44 and a
table bank 1.07 to 1.34 mW instead of 2.29. The grid, feed model and site map are unchanged.
Each run below is ``--only power,ir`` with its own ``--out`` on the gated layout of 97e0c52
(its flow, before the whole run):

.. list-table::
   :header-rows: 1

   * - power added to each macro (table, tracker)
     - total power
     - VDD
     - VSS
   * - none, own Liberty power only
     - 21.3 mW
     - 1.83% (12.8 mV, a clock buffer at (109.5, 103.4) um)
     - 1.14% (8.0 mV, stride bank 1)
   * - 0.95 and 1.0 mW, each at least 2.0 and 1.5 mW (the model)
     - 33.0 mW
     - 2.58% (18.1 mV, stride bank 0)
     - 1.92% (13.4 mV, stride bank 1)
   * - 1.9 and 1.4 mW, the gap above leakage alone (review R33)
     - 42.2 mW
     - 3.64% (25.5 mV, stride bank 0)
     - 2.70% (18.9 mV, stride bank 1)

With the tracker current cut, the worst points move to the stride banks in the north-west
corner. The M6 attempt named above was not needed and was not made.
