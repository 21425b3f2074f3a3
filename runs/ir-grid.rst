Denser grid for the IR drop
===========================

The second whole run missed the static IR drop on both rails, worst at the tracker macros. The
voltage and current files of that run showed where the resistance is: each tracker's current
leaves through one M7 strap and runs about 20 um up it to the nearest feed point (5.3 mA at
0.74 ohm/um on the worst VSS strap, about 70 mV), and one M6 strap per net every 22 rows was the
only sideways path between M7 straps, so even the median cell drop on VSS (33 mV) was over the
limit of 21 mV. Ideas were judged by re-running the IR analysis on the redrawn grid, one net at a
time:

.. list-table::
   :header-rows: 1

   * - grid
     - VSS drop
   * - run 2 grid
     - 23.56%
   * - M5 and M6 mesh over the trackers
     - 21.3%
   * - M6 straps every 10 rows
     - 18.9%
   * - second set of M7 straps over the tracker columns
     - 13.7%
   * - tracker M7 straps and M6 every 10 rows
     - 10.75%
   * - the same with the tracker mesh
     - 9.88%

The mesh was left out: its V4 arrays drew M4 pads that the kit's deck flags (M4.W.3), a class that
stock blocks do not break. Commit 91e2ef0 has the tracker-column M7 straps and M6 every 10 rows.
On that layout (``build/ir-work2``):

.. list-table::
   :header-rows: 1

   * - figure
     - run 2 (c9b81b4)
     - 91e2ef0
   * - IR drop, VDD
     - 13.1% (91.8 mV)
     - 8.51% (59.5 mV)
   * - IR drop, VSS
     - 23.6% (165 mV)
     - 10.75% (75.2 mV)
   * - M6 / M7 tracks taken
     - 10.8% / 25.6%
     - 23.6% / 31.3%
   * - setup / hold slack (flow's report)
     - +64.0 / +6.3 ps (sign-off)
     - +41.4 / +10.9 ps
   * - router violations
     - 0
     - 0

The IR figures come from ``signoff run signoff/lap.toml -D build=build/ir-work2 --only power,ir``
(power 67.2 mW); ``--only drc,lvs`` on the same layout passed both (72 windows). No whole
sign-off run was made on this layout. The drop still misses 3% on both rails. The macros count
58 mW of the 67 mW, because the sign-off adds the specification's 2.0 and 1.5 mW per macro to
each macro's own Liberty power, where the specification assumes 22 mW for all twelve.
