Revision 4: layout runs
=======================

Revision 4 mends six faults of revision 3 (review R49 to R55) and is laid out anew with
``REVISION=4`` by release 1.1's stages and constraints, into ``build/lap_rev4``, at eight
threads. A third functional ECO was not tried: the mends widen the speculative table's since and
in-flight counts from 6 to 8 bits in all 16 entries and change the next-state cones of the
training and speculative logic, far beyond the 89 and 144 cells of the earlier ECOs. The
sign-off configuration ``signoff/lap_rev4.toml`` holds release 1.1's outline, ports, pin shapes
and pin order against its final DEF.

Trial layout of the unmended function
-------------------------------------

Before the mends existed, the flow was run on revision 4's copy with only the new ``ID``
(revision 3's function), to try the build plumbing, the frozen table and the root pads on a new
layout (commit 0434435)::

   global_placement         WNS    -73.0 ps  TNS    -9262.3 ps  hold    -11.3 ps  area 18208 um2
   repaired                 WNS     26.1 ps  TNS        0.0 ps  hold    -12.1 ps  area 18253 um2
   routed, extracted        setup     2.8 ps  TNS       0.0 ps  hold    10.3 ps
   insertion: clk 27.4 ps short of 325.0 ps before
   insertion: clock_insertion75900 BUFx4_ASAP7_75t_L at the clk root, 1.8 ps short

A development sign-off run of that layout passed 23 checks, among them ``frozen``, ``equiv``,
``lvs``, ``drc``, ``ir``, ``gatesim`` and ``mutants``, and was stopped in its timing audit when
the mended RTL arrived, so its timing audit gave no verdict.

First mended layout
-------------------

Synthesis of the first mended RTL (merge c90e614) gave 75,139 cells. The layout was built at
commit f08690a::

   global_placement         WNS    -23.8 ps  TNS      -70.8 ps  hold    -11.3 ps  area 18383 um2
   repaired                 WNS     34.5 ps  TNS        0.0 ps  hold    -11.6 ps  area 18418 um2
   routed, extracted        setup    10.7 ps  TNS       0.0 ps  hold    10.2 ps

The development sign-off run (``signoff-dev1``) passed 29 checks and failed only ``record``, which
has no ``lap_rev4`` rows before a run with ``--record``. Setup WNS in ``func`` was +26.1, +229.8
and +301.6 ps at SS, TT and FF, hold WNS +29.0, +16.1 and +9.6 ps, the static drop 2.58% and 1.92%,
and power 33.06 mW on the workload. The worst setup path at SS runs from ``u_rename.kill_ckpt[2]``
to ``u_train.g_entry[4].pair_low_q[7]``.

A review of revision 4's rules then found R56 to R62 (``doc/design_review.rst``). Two of them were
regressions of the first mends and were fixed in the RTL at commit 65668ef: the kill clears the
context flag only of an entry whose stride was confident at its last SR (R56, a new bit per
entry), and the context hash adds ``base[7:3]`` to the upper half of the index instead of
``base[12:8]`` to the lower half (R60). A first form of the R56 fix, which refused every stride
re-seed of an entry without a confident stride, failed the bench's short walk (``stride_loops``,
"trained load never launched"), because a walk's counter is clear right after its restart flush;
it was dropped. The hash that the review proposed first (``base[12:8]`` to the upper half) made two
steps of the bench's two-history context path share a row, which the bench checks before it runs
the case; the hash taken keeps those steps apart and spreads 32-byte-aligned stride-0 nodes over
the four banks.

Second mended layout
--------------------

The layout of the final RTL was built at commit 421b7f6::

   global_placement         WNS   -137.8 ps  TNS    -9214.7 ps  hold    -11.8 ps  area 18312 um2
   repaired                 WNS     30.9 ps  TNS        0.0 ps  hold    -11.7 ps  area 18325 um2
   routed, extracted        setup    18.4 ps  TNS       0.0 ps  hold    10.6 ps
   insertion: clk 27.8 ps short of 325.0 ps before
   insertion: clock_insertion71379 BUFx4_ASAP7_75t_L at the clk root, 2.8 ps short
   insertion: cfg_clk 14.6 ps short of 309.0 ps before
   insertion: clock_insertion71380 BUFx6f_ASAP7_75t_L at the cfg_clk root, -2.1 ps short

The ECO stage added 906 hold buffers and the two root pads. The development sign-off run
(``signoff-dev2``, bench of commit 421b7f6) again passed 29 checks and failed only ``record``.

.. list-table:: Revision 4's development run against release 1.1's last whole run
   :header-rows: 1

   * - figure
     - release 1.1 (run 8)
     - revision 4 (``signoff-dev2``)
   * - setup WNS ``func`` SS / TT / FF
     - +58.5 / +251.1 / +313.8 ps
     - +29.5 / +230.1 / +297.7 ps, TNS 0
   * - setup WNS ``shift`` SS / TT / FF
     - not kept
     - +4,431.3 / +4,588.9 / +4,673.2 ps
   * - hold WNS SS / TT / FF, both modes
     - +18.2 / not kept / +10.3 ps
     - +22.5 / +13.3 / +9.3 ps
   * - static drop VDD / VSS
     - 2.58% / 1.92%
     - 2.58% / 1.92%
   * - power on the workload
     - 32.96 mW
     - 33.24 mW
   * - cells in synthesis; placed; cell area
     - 73,478; 93,564; 12,724.6 um2
     - 73,618; 99,369; 13,203.6 um2
   * - coverage of lines and branches
     - 99.8%, 99.4%
     - 99.84%, 99.71%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 18 of 20

The survivors of that run were 9, 23 and 100, as in the earlier runs (``runs/mutants.rst``), and a
new one, 106: the strided bit of entry 13 stuck at 1. The bench of that commit had no test in
which a pointer chase meets a kill, and ``chase_kill``, added after it, runs in one entry only. A
test over all 16 entries follows it (``runs/mutants.rst``).

The setup margin at SS is half of release 1.1's. Its worst path runs from
``u_rename.kill_ckpt[1]`` to ``u_train.g_entry[0].addr_q[39]``, from the recovery checkpoint into
the training queue; no path misses. The paths were not studied
further, since the clock is met.

Continuous integration
----------------------

``make ci`` on a clean clone of commit d5e6e19 with an empty HOME, alone on the machine, passed in
779 s: release 1.1, revision 4 and the speed grade each placed, proved equal and run early, with
the function checks of release 1.1 and revision 4 and the speed grade's lock, design and bench.
The ECO revisions' function checks left CI with this change.
``make ci`` on a clean clone of commit 4b1f212 (the bench with ``chase_entries``), in the same way,
passed in 667 s. The commits after it change records only.
