Revision 2 ECO: development runs
================================

These runs built the ECO path on release 1.1's final database (``build/lap/final``, the same
bytes as the release run's) before the whole sign-off run of ``signoff-run7.rst``. Each
``make eco-final`` took about two minutes at eight threads: patch, edits, placement,
incremental routing, repair, fill and GDS.

The patch
---------

``flow/eco/patch.py`` compared release 1.1's final netlist with the synthesis of the patched
copy (73,901 cells against 73,478) and wrote the edits::

   registers copied: 10, of which new: 4
   cone gates copied: 130
   input buffers added: 4
   pins moved: 26, inverters added: 1
   dead gates removed: 49

The ten copied registers are ``context_threshold[3:0]`` and ``read_data[7:4]`` and ``[1:0]``.
Every first gate behind the four ``threshold`` flops served the stride table, the context table
or the register read alone, so the 26 context compare pins on 18 gates moved to the new flops'
QN without touching the stride path. Only ``_106968_/A`` saw the true value, and it got the one
inverter. The 49 dead gates are the old read-data cones and four ``threshold`` buffers that fed
only moved pins.

Hold on the new input paths
---------------------------

The first run placed and routed the patch with no repair. Setup on the changed paths was met
by 207.8 ps (a context read into ``pred_addr``), but the four new flops missed hold at FF::

   Startpoint: axi_wdata[4] (input port clocked by cfg_clk)
   Endpoint: u_config.context_threshold[0]$_SDFFE_PP1P_
     21.79  184.06 v eco1_093605/Y (OA22x2_ASAP7_75t_L)
    -12.92   slack (VIOLATED)

Release 1.1 reached ``threshold[3:0]`` through three hold buffers on each of
``axi_wdata[3:0]``; the newly read bits had none. The router's own repair on extracted wires
mended the four ends, but with 210 hold buffers at 198 ends that the change never reached (its
margin keeps slack in hand everywhere) and 137 buffers behind tie cells at the tracker macros.
With ``-hold_missed_only`` it still added the tie buffers. That breaks the rule that the ECO
repairs only what it changed, so the finish stage now times the paths through the changed cells
on extracted wires and puts ``BUFx2`` cells ahead of each changed end under the hold margin,
one at a time. At the ECO margin of 5 ps the worst end came out at +4.1 ps after extraction.
At the flow's 10 ps margin nine buffers (five once the new ports had input buffers, below)
brought every changed end above the margin by the stage's estimate, and the worst hold of the
block back to +10.48 ps, release 1.1's own figure.

First sign-off run of lap_eco1
------------------------------

``signoff run signoff/lap_eco1.toml`` on that layout ended SIGNOFF FAIL with 24 checks passed.
``frozen`` passed with 144 cells added, 49 removed, none resized or moved and 423 nets
rerouted; bench, gatesim, coverage, mutants, slack, DRC, LVS and ``rtl`` passed. The misses:

::

   FAIL  electrical   fail port_buffers: 26 ports meet logic with no buffer or pad between
   FAIL  parasitics   fail SS: 12 of 95374 loaded nets have no or partial parasitics
   ERROR power        the parasitics do not fit the layout (instance
                      u_config.context_threshold\[0\]$_SDFFE_PP1P_:SI not found)
   ERROR equiv        error registers: 530 of 11026 registers' next states are undecided:
                      u_stride.g_spec_entry[0].last_q[10] ...

- The copied cones took each port's own net, ahead of the flow's input buffer. The patch now
  follows a port's net through its input and hold buffers to the net that the logic reads, and
  gives each newly read port (``axi_wdata[7:4]``) an input buffer of its own, ``eco1_input_*``.
- The new flops were created with bare brackets in their names, where the database keeps them
  escaped (``threshold\[0\]``), so the extracted parasitics named pins that timing could not
  find. The patch now escapes them.
- After both fixes, ``--only parasitics,electrical,frozen,slack`` passed: setup +58.5 ps and hold
  +10.3 ps, as release 1.1, with 144 cells added (130 copied gates, four flops, four input
  buffers, one inverter, five hold buffers) and 49 removed.

Equivalence
-----------

The undecided registers are the speculative table's ``last_q``, whose next state takes the
address that the context override chooses, so its 4,500-cell cones pass through the moved pins.
Synthesis builds the whole design at once and chooses its adders and muxes by timing, so the
resynthesized cone of ``last_q[10]`` has the same size but other cells (909 against 727
``INVx1``, 91 against 188 ``OA222x2``, and so on) than release 1.1's. The sign-off check's SAT
search stops at its conflict limit on these. ``patience = 4`` leaves that limit where it is.

- The equivalence checker with release 1.1's synthesis stages as hints, against the patched RTL,
  ended INCONCLUSIVE (exit 2) after 15 minutes: it found no relation between the registers.
- The equivalence checker, netlist to netlist, the ECO's final netlist against the resynthesized
  revision 2 with registers free to pair (``make eco-equiv``): EQUIVALENT in about 90 s at four
  threads, with the checker's certificate accepted.
- The same target on a copy of the ECO's netlist with ``_106965_/D`` put back on the old
  threshold buffer's net: a difference at ``u_context.pred_addr[122]``, exit 2.

The sign-off equivalence stays listed in ``signoff/pending`` with that cause, and
``eco_equiv`` stands in for it among the own scripts.

Frozen bench on revision 2
--------------------------

The frozen bench and model, with only the revision 2 ``ID``, passed every run on revision 2,
but two runs printed other figures than in release 1.1's sign-off run (``make rev1-bench``)::

   differs   run.test=random,seed=1.log at line 2
       revision 1: model: 4151 loads, 551 launches (59 wrong, 18 ignored after a kill), 39 flushes, 367 releases
       revision 2: model: 4100 loads, 508 launches (60 wrong, 17 ignored after a kill), 38 flushes, 337 releases
   differs   run.test=stride_loops.log at line 8
       revision 1: stride_loops: 21 of 31 loads launched through a context word forwarded to lane 0, 0 holders
       revision 2: stride_loops: 31 of 31 loads launched through a context word forwarded to lane 0, 0 holders

Both runs write THRESHOLD as a whole word with bits 7:4 at 0, which revision 2 takes as a
context threshold of 0 (review R34). The workload run, and so the throughput figures, are the
same. The field stays as specified, and ``rev1_bench`` is listed in ``signoff/pending``.

Not done
--------

- No layout picture of revision 2 was made: the ECO moves no cell and adds 144 small cells
  inside the configuration block, which the README's picture of release 1.1 cannot show.
- The frozen bench has a fault that only Verilator shows: in ``stride_loops``,
  ``'{make_pc(...), make_pc(...)}`` gives 0 for the second element, so the ``context_histories``
  case renames its second path with PC 0 there. The revision 2 bench patch assigns the two
  elements one by one; the frozen bench keeps the fault.
