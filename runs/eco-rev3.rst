Revision 3 ECO: development runs
================================

These runs built revision 3 on revision 2's final database (``build/lap_eco1/final``, rebuilt
with the extended scripts to the same DEF bytes as release 1.2's run) before the whole
sign-off run of ``signoff-run8.rst``. Each ``make rev3-final`` took about a minute and a half
at eight threads: patch, edits, placement, incremental routing, repair, fill and GDS.

The patch
---------

``flow/eco/patch.py`` compared revision 2's final netlist with the synthesis of the revision 3
copy and wrote the edits from ``flow/eco/context_select.toml``::

   registers copied: 3, of which new: 0
   cone gates copied: 80
   gates inserted: 6
   pins re-pointed: 26
   input buffers added: 0
   dead gates removed: 22

The copied registers are ``context_threshold[1:0]`` (reset value) and ``read_data[0]`` (``ID``
bit 0). Synthesis names the two flops ``$_SDFFE_PP0P_`` now, so the patch matches registers by
name up to the ``$``; the first try without that stopped on them as new registers. The six
inserted gates are the zero detect (``eco2_zero_detect``, ``eco2_set_detect``) and the four
``AO22x1`` selects. The re-pointed pins are the 25 compare pins on 17 gates that revision 2
moved onto the ``context_threshold`` QN nets and the input of ``eco1_threshold_inverter_1``.
The dead gates are 19 gates of revision 2's copied cones and its three hold buffers ahead of
``context_threshold[1:0]``. A first version of the dead-gate walk also removed revision 2's
input buffers on ``axi_wdata[5:4]``, whose only old loads died although the new cones read
them; new cells now count as loads.

Revision 2 with the new scripts
-------------------------------

``make rev2-final`` with the extended patch generator and stages wrote the same patch lists
(the new list of old nets aside) and a final DEF that ``cmp`` finds equal, byte for byte, to
release 1.2's run (``build/lap_eco1/final/lap.def``, 135,968,416 bytes). Its finish stage now
also writes the worst paths from both threshold fields: from ``context_threshold`` into the
context compare +480.47 ps at SS, from ``threshold`` into the stride compare +683.01 ps.

Review before the run
---------------------

The edit list, estimate and ``[frozen]`` table were reviewed before the ECO stage first ran
(review R41 to R44 in ``doc/design_review.rst``). The selects load the ``threshold`` QN nets,
which feed the stride compare at SR, and the finish stage did not time those paths (R41): the
plan now names the ``threshold`` flops for timing and repair. The stage reroutes every net of a
rewired cell, not only changed ones (R42). The weak zero-detect driver (R43) and the missing
report behind the 480 ps figure (R44) led to new reports in the finish stage.

The first layout and its pre-check
----------------------------------

The first layout named the set detect and its output net both ``eco2_context_set``. The
equivalence checker took it, but the sign-off's netlist reader stopped on it::

   ERROR: Cannot add cell `\eco2_context_set' because a signal with the same name was already
   created

The plan now names the gates ``eco2_zero_detect`` and ``eco2_set_detect``, and the patch
refuses a cell named like a net (seen failing on the old plan: ``cells named like nets:
eco2_context_set, eco2_context_zero``).

The second layout: 89 cells added (80 copied gates, six inserted, three hold buffers), 22
removed, none resized or moved, 21 cells rewired, 205 nets routed anew in the edit stage.
Hold repair put two buffers ahead of ``context_threshold[0]`` and one ahead of
``context_threshold[1]``, as revision 2 needed. Timing at SS and FF on the stage's extracted
wires, beside revision 2's:

.. list-table::
   :header-rows: 1

   * - path
     - revision 2
     - revision 3
   * - ``context_threshold`` into the context compare, setup at SS
     - +480.47 ps
     - +306.08 ps
   * - ``threshold`` into the context compare, setup at SS
     - none
     - +375.56 ps
   * - ``threshold`` into the stride compare, setup at SS
     - +683.01 ps
     - +638.26 ps
   * - through the inserted and copied gates, hold at FF
     - none
     - +13.47 ps
   * - worst setup of the block in the flow's view
     - +48.31 ps
     - +48.28 ps

The context paths lose 174 ps to the two added gates and the wire to the selects, which sit
between the flops and the compare. The stride paths lose 45 ps to the selects' load on the
``threshold`` QN nets (R41).

Equivalence
-----------

- ``make eco-equiv ECO_EQUIV_BUILD=build/lap_eco2``, the ECO's final netlist against the
  resynthesized revision 3, registers free to pair: EQUIVALENT, with the checker's certificate
  accepted, in about two minutes at four threads.
- The same target on a copy of the final netlist with the two data inputs of
  ``eco2_context_select_0`` swapped (``ECO_EQUIV_NETLIST=build/lap_eco2/bad/select_swapped.v``)::

     Verdict: INCONCLUSIVE (exit 2): difference-under-a-guessed-pairing
     u_context.pred_addr[122]$_DFF_P_@1 differs under a pairing that names do not give

  The target fails, and the own script with it.

Frozen bench on revision 3
--------------------------

``make rev1-bench-rev3`` (the frozen bench and model with only ``ID`` 0x4C415003, on revision
3's RTL) against the bench logs of release 1.2's run of ``lap``::

   PASS: rev1_bench_rev3: bench pass; 12 of 12 runs print the same as on revision 1

The same comparison under revision 3's key on revision 2's bench logs (release 1.2's run of the
frozen bench on revision 2) fails, and the summary fails it, since the key is not listed::

   FAIL   rev1_bench_rev3  bench pass; 10 of 12 runs print the same as on revision 1; differ:
                           test=random,seed=1, test=stride_loops
