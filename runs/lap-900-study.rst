900 MHz speed grade: study of release 1.1 and plan
==================================================

Before the speed grade's layout, we timed release 1.1's routed database at 900 MHz and ran the
IR check on it with the 900 MHz activity and macro floors. Both runs read the database that
``make final`` rebuilt at commit 045e899, release 1.3's record commit.

A trial synthesis and placement of ``lap_900`` ran beside the study, before this plan was
written (placement WNS +37.5 ps with ideal clocks, 13.2% SLVT). It showed that the repair
reaches the period with SLVT alone, but it did not shape the plan, whose classes below come
from release 1.1's own paths.

Timing at 900 MHz
-----------------

The two sessions of ``make study-900`` (``flow/study/endpoints.tcl``, one corner a session, release 1.1's SPEF and
``constraints/lap_900_func.sdc``) run by hand with the
target's commands, list every failing endpoint at SS for setup and at FF for hold, and
``flow/study/endpoint_classes.py`` sorts them by class. The reach is the Manhattan distance
between the start and end registers in the DEF.

.. list-table:: Release 1.1 at 1,111 ps, SS, setup: WNS -90.7 ps, TNS -100,590 ps, 1,827 endpoints
   :header-rows: 1

   * - class
     - endpoints
     - worst (ps)
     - longest reach (um)
     - over 120 um
   * - recovery kill (``u_rename.kill_ckpt`` into the speculative table, training queue, tracker, context and launch queue)
     - 1,135
     - -89.5
     - 175
     - 355
   * - SR and CR read, write-buffer forward and tag compare (``g_wb[].index_q`` into the read data, ``ca_*``, ``pred_addr``)
     - 557
     - -90.7
     - 199
     - 207
   * - speculative table update (``stride_q`` into ``last_q``)
     - 63
     - -87.5
     - 106
     - 0
   * - event counters (into ``u_config.event_count``)
     - 20
     - -72.2
     - 214
     - 18
   * - AGU compare into the tracker (``a1_rob_q``)
     - 23
     - -33.9
     - 109
     - 0
   * - training (``slot_key`` into the stride table's pending entry)
     - 19
     - -47.4
     - 117
     - 0
   * - pick of the two oldest and enqueue (``pred_spec_entry`` into the queue's entry gates)
     - 10
     - -48.2
     - 116
     - 0
   * - port paths
     - 0
     - inputs +40.1, outputs +86.6
     - 
     - 

The worst input path runs from ``ren_recover_ckpt[2]`` into ``kill_ckpt[0]`` under the 534 ps
budget, the worst output from ``launch_rob[0][5]`` to ``el_rob[5]`` under 489 ps. Hold at FF
has no miss: WNS +10.5 ps, ports +12.5 ps (inputs) and +20.7 ps (outputs).

No class misses by more than 91 ps, about 9% of the logic budget, and every class sits in
logic that SLVT speeds up by about 15%. The west-to-east traverse is not a class of its own:
580 endpoints reach over 120 um, all in the kill broadcast, the read and forward compare and the
counters, and they miss by no more than the short paths of their class.

IR drop at 900 MHz
------------------

``signoff run signoff/lap_900.toml -D build=build/study-900 --only power,ir`` read release 1.1's
final layout (``build/study-900`` links to ``build/lap``'s final, synthesis and kit folders) with
a design description at 1.111 and 2.222 ns, so the workload ran at 900 MHz, and with
``signoff/lap_900.power.toml``: release 1.1's feed points and 1.05 mW added to each
``fakeram_256x64`` and 1.1 mW to each ``fakeregfile_64x64``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 at 800 MHz (run 8)
     - release 1.1 at 900 MHz
   * - power
     - 32.96 mW counted
     - 36.60 mW, 26.0 in the macros
   * - VDD drop
     - 2.58% (18.1 mV)
     - 2.86% (20.0 mV) at stride bank 0
   * - VSS drop
     - 1.92% (13.4 mV)
     - 2.13% (14.9 mV) at stride bank 1

The macros drew 1.183 to 1.485 mW (``fakeram_256x64``) and 0.593 to 0.594 mW
(``fakeregfile_64x64``) on the workload. Context bank 0 was therefore counted at 2.233 mW,
0.017 mW under its 2.25 mW floor; the others were at or above theirs. The drop is at the stride
banks, which were counted at 2.53 mW, so that shortfall does not move the figure. The adder of
``fakeram_256x64`` is raised to 1.10 mW for the speed grade's own runs. The drop came out at
2.86%, close to the 2.90% that the plan scaled from 2.58%, and 0.14% under the limit.

Plan
----

One plan covers every class.

- Timing. Synthesis maps for 1,111 ps in LVT, as release 1.1 did. SLVT is open to setup repair
  only (``flow/grades/lap_900.tcl``), so it goes on the cones that miss, which are every class
  above. The 9% misses are within SLVT's 15%, so no RTL change and no register copy is planned.
  Should the kill broadcast stay short after the tree, copies of ``kill_ckpt`` near its loads
  come first, and RTL only after that.
- Placement. The floorplan, macros and pins are release 1.1's, so the grid and its feed points
  stay as they are. Cells are placed anew for 1,111 ps. No macro moves, because no class is
  bound by a macro's place.
- Port paths. None fails, so the budgets need nothing more than the held insertion.
- Clock insertion. The ECO stage pads each root up to release 1.1's mean insertion at SS, on
  extracted wires, and the own script checks both corners.
- Hold. Hold repair uses LVT cells only, since SLVT is barred outside setup repair.
- Grid. 2.86% leaves margin under 3%, so no strap is added and release 1.1's grid is kept
  exactly. The speed grade's own IR check then runs in its sign-off run.
