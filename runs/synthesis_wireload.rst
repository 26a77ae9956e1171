ABC's buffers at three tones (synth-wl)
=======================================

``synth-wl`` is a study of the synthesis alone, on the frozen RTL (commit ``8db98b8``, unchanged
at ``966d8eb``), in a clone of the project with ``make synth`` at one thread and ABC replayed by
hand from the netlist that the flow hands to ABC. Nothing was placed. It answers the open item of
the specification: why ABC inserts 62,080 buffers into ``tse3`` and 7,949 into ``tse``, and why
small RTL edits moved ``tse3``'s logic count by several percent.

Buffers: the wire-load model follows the design's area
------------------------------------------------------

The flow's area script runs ``stime -c``, ``buffer -c``, ``upsize -c`` and ``dnsize -c``, which
time with the Liberty's wire-load models. ABC chooses the model from the library's
``wire_load_selection`` table by the mapped area of the whole flat design:

=========  ================  ===================================  =================  ========
Block      ABC mapped area   model (area range, um2)              mean net load      buffers
=========  ================  ===================================  =================  ========
``tse``    280,021 um2       ``50k`` (190,512 to 317,520)         36.9 fF            7,943
``tse3``   451,869 um2       ``100k`` (317,520 to 635,040)        99.6 fF            62,095
=========  ================  ===================================  =================  ========

Under ``100k`` a net of one load already carries about 44 fF of wire and one of five loads about
267 fF, against a limit of 300 fF, so ABC's gain-based buffering buffers nearly every net. With one
row of the table changed in a copy of the library, ``tse3`` under ``50k`` got 13,356 buffers and
``tse`` under ``100k`` 38,256: under the same model both blocks get the same rate (0.25 to 0.26
buffers a gate under ``50k``, 1.22 under ``100k``), in every unit alike, and 48,722 of the 62,080
are the only buffer on their net. Three tones without the presum gave 56,491 buffers, two tones
with it 8,988, so neither the third tone nor the presum is the cause. ``tse`` with the presum maps
to 297,247 um2, 6.4% below the boundary of ``100k``.

The flow removes the buffers (``REMOVE_ABC_BUFFERS``), but not the upsizing that came with them:
``tse3``'s netlist has 11,422 gates above drive strength 1 (80 without wire loads), and about 8,000
of them were still upsized after placement in an earlier build. They cost 42,921 um2 of logic
area (5.0%; 0.6% in ``tse``), and the outline that ``flow/outline.py`` derives from the netlist
is 65.28 um wider than without wire loads (2116.80 against 2051.52 um).

Logic count: ABC maps for its own longest path
----------------------------------------------

ABC's ``map`` runs with no delay target: it maps for the least delay it can reach and recovers
area only within that longest path, so an edit that changes the longest path anywhere changes the
mapping everywhere. The presum cut the longest path in ``map``'s units from 11,678 to 7,384. At a
fixed target of 12,000 the presum adds 406 cells, 230 of them its flip-flops; about 4,900 of the
5,428 cells of the rise that the specification records come from the tighter mapping. The same
logic synthesized under the name ``tse`` mapped 903 cells fewer than ``tse3``, and 42 fewer at a
fixed target of 9,000.

Changes measured on the synthesis
---------------------------------

==========================================  ===========  ========  ============  =========
``tse3``                                    logic cells  buffers   logic area    outline W
==========================================  ===========  ========  ============  =========
as built (``abc_area.script``)              58,586       62,080    862,961 um2   2116.80 um
without wire loads (``-c`` left out)        58,563       1,449     820,040 um2   2051.52 um
without wire loads, ``map -D 9000``         54,941       1,456     792,980 um2   2011.20 um
==========================================  ===========  ========  ============  =========

Without wire loads the mapping is the same and only buffering and sizing change; the placement
repair sizes on real wires. ``tse`` then gets 909 buffers and the same logic count within four
cells. A fixed target makes the count stable against edits but loosens the logic depth; its
effect on the accumulator loops was not measured. Neither change was placed, routed or signed
off, and neither is in the flow: ``tse3``'s outline is frozen with its RTL, and ``tse`` is as
released. The flow offers no setting for the ABC script, so adopting one means a synthesis script
of the project's own.
