route-5: the flow on sign-off's parasitics
==========================================

``route-4`` missed setup by 0.227 ns at sign-off while the flow's own extraction read +0.195 ns
on the same path. Sign-off times the slow corner with the OpenRCX extraction's capacitance scaled
by 1.12 (its parasitics report says so: "IHP_rcx_patterns.rules is nominal only: max and min RC
are its capacitance times 1.12 and 0.88"), and the flow timed it with the nominal one, so every
repair worked to a guessed margin (0.5 ns of setup, 40% of slew and capacitance in the ECO).

``route-5`` is the first block built from scratch by the committed flow (the working tree
committed as ``3b759f6``), with port buffers at placement. It takes
sign-off's scale at every stage (``flow/rc.tcl`` before routing, ``flow/parasitics.tcl`` after)
and repairs at global route as well as after the tree and in the ECO.

Correlation
-----------

``scripts/correlation.py`` times each of sign-off's setup paths (endpoint and startpoint from its
``sta.tsv``) in a session of its own on the flow's database and slow-corner SPEF, with the
constraints read after the parasitics as sign-off reads them, and prints the ten worst of each
class. On ``route-5`` every one of the 60 rows agrees to 0 ps (``runs/correlation_route-5.txt``).
The same script on ``route-4``, with its final SPEF scaled by 1.12, also agrees to 0 ps, which
shows that the 0.42 ns gap was the scale alone, not the extractor. A first version read the
constraints before the parasitics and gave every port path 130 ps less slack than sign-off, since
the port budgets follow the mean clock arrival at the time they are set; the ECO now reads the
constraints again once its parasitics are in.

======================  ============  ============  ===========
Class (worst, ns)       sign-off      flow          difference
======================  ============  ============  ===========
reg to reg              +0.085        +0.085        0
loops                   +0.567        +0.567        0
SRAM in                 +1.854        +1.854        0
SRAM out                +1.811        +1.811        0
ports                   +0.513        +0.513        0
crossings               +1.106        +1.106        0
======================  ============  ============  ===========

With the parasitics equal, the ECO's margins only cover the wires that its reroute changes:
0.1 ns of setup, 10% of slew and capacitance, and 0.05 ns of hold (the hold margin that left
nothing at sign-off before).

Tone 0's queue write register
-----------------------------

The path that missed ran from ``u_queue.held_q`` through the ``accept`` logic into the select
and enable tree of the 64 ``write_q`` flops. In ``route-4`` ``held_q`` stood in the bar at
(545, 979) um and ``write_q[7]`` in the bay at (222, 616) um: the bay labels took the write
register but not the flags and addresses that enable it, so the tree crossed from the bar into
the bay on ``sg13g2_buf_1`` and ``buf_2`` stages of 100 to 156 fF, which repair had sized to the
nominal capacitance. The enable sources (``held_q``, ``used_q``, the write, entry and segment
addresses and counts) now carry the bay label. In ``route-5`` ``held_q`` stands at (213, 783) um,
and the path is not among the worst at sign-off. The ``shift`` miss from ``u_apb.held_write``
ran into the same tree and went with it. No RTL change was needed.

The calibration read
--------------------

The label meant to move the calibration capture register beside its SRAM named ``entry_q``,
which synthesis renames after its output port (``reg_rdata``), so in ``route-5`` the register
still stood in the bar at (424, 972) um. The ECO's repair with sign-off's scale buffered the
outputs, and the worst SRAM output load fell from 68.5 fF to 51.2 fF on the calibration SRAMs
(56.5 fF on a queue SRAM output, 233 um of net). The label is mended in ``6df228d``. Its first
trial let the capture register vote in the labelling of combinational cells: the amplitude
multiplier followed it into the bay, the tree stage read -7.0 ns at ``correction_q`` and global
route overflowed by 526. The register now casts no vote, and that run met +0.02 ns after the
tree and 0 overflow at global route; it was stopped there for the closing run.

Results
-------

=====================================  ==================  ====================
Item                                   route-4             route-5
=====================================  ==================  ====================
setup, func, slow (sign-off)           -0.227 ns           +0.085 ns
setup, shift, slow                     -0.059 ns           met
hold, fast                             +0.042 ns           +0.014 ns
largest SRAM output load, slow         68.5 fF             56.5 fF
worst accumulator loop, slow x 1.12    +0.308 ns           +0.587 ns
routed database before the ECO         not kept            +0.09 / -0.01 ns
ECO                                    0.5 ns, 40%         5 + 153 buffers
=====================================  ==================  ====================

The whole ``signoff run`` on ``route-5`` passed every check except ``rebuilt`` (the committed
views came from ``route-4``), ``record`` and the four pending rows that nothing failed under any
more (``runs/signoff_route-5.txt``). DRC, LVS, antenna, IR drop and the outline goal passed. The
ECO still reroutes the whole block, which took 41 minutes of the run.
