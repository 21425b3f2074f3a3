Queue depth from the first synthesis
====================================

The early-launch queue depth is the one parameter meant to size the block. We synthesized the
whole block at full size with the planned depth of 16 at commit caa3c86, then again at 8, and took
each netlist through scan swap, power grid and timing-driven placement (``make place``, eight
threads).

.. list-table::
   :header-rows: 1

   * - ``LAUNCH_QUEUE_DEPTH``
     - cells
     - registers
     - cell area (um2)
     - placed WNS (ps)
     - placed TNS (ps)
   * - 16
     - 69,529
     - 11,273
     - 16,255
     - +36.3
     - 0
   * - 8
     - 66,220
     - 10,653
     - 15,723
     - +9.1
     - 0

Cells are synthesis's count (buffers and ties included), before scan swap. Placed figures are after
repair, with ideal clocks, 5% OCV, 10% on the macros and 40 ps of setup uncertainty.

The block is about a third over the 50,000-cell estimate even at the smallest accepted depth, so we
set the depth to 8, the value nearest the estimate. The queue is not what makes the block large:
the speculative last-address table (16 fully associative entries with four-lane lookup and
lane-order advance) is near 15,000 cells and the tracker, with its 256 valid, checkpoint and
address-seen entries, near 21,000. The estimate is missed with the sizing parameter at its limit,
and the cell count stands as a listed miss.
