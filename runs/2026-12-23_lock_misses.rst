..  ===========================================================================
..  2026-12-23_lock_misses.rst : lock miss change in the metal layers
..  ===========================================================================

=======================================================
Run record: lock miss change in spare cells, metal only
=======================================================

1 Purpose
=========

Release 1.2 adds ``HOLDOFF.LOCK_MISSES`` (design specification, sections
5.4 and 13) to both routed databases of release 1.1 in the metal layers
alone, with the spare cells that run R placed. The stage
``eco/misses/change.tcl`` maps the change onto spares by the table of
``eco/misses/map.tcl``, routes only the nets whose pins changed, and
``eco/misses/finish.tcl`` reads the result back and extracts it. Runs V1,
V2 and V are the three mappings tried on the base, and run V, the mapping
kept, was made on both revisions. The flow's own figures below are read on the final
databases with the flow's extraction, and the sign-off figures come from
``signoff run`` of ``signoff/acq_misses.toml`` and
``signoff/acq_eco_misses.toml``.

2 Routing the changed nets alone
================================

The first routes of the changed nets, with every other net's wiring made
into fixed special wiring and a global route of the changed nets after the
conversion, used met1 and met2 only, and the router stopped with 10,978
markers ("53537 nets met in far more places than rounds can part"). With
the global route made first, incrementally, on the database whose nets
are all still ordinary and with the timing views loaded, and the wiring
held only for the detailed route, the same nets used all four layers and
routed with 0 markers. Every route since then took 5 to 10 seconds.

Two more faults came from the held wiring. Every route that used island
``east_1``, which lies under the register file's read and write wiring,
left 8 to 15 markers at its nor2_1 pins, so the island is left out. One
buf_2 (``spare_corner_6_buf_2_1``) had no access point for its output
(DRT-0073) and is left out too. The router first mended antenna
violations with a load cell (``antload13``), so the route runs with
``-bridge_antennas``, and ``scripts/splice_def.py`` fails on any change of
the COMPONENTS section.

3 Mappings
==========

The three mappings are listed in the following table with their figures
on the base, from the flow's extraction at the slow corner.

======  ==============================================  ========  =========
Run     Mapping                                         WNS (ns)  Slew nets
                                                                  over 0.75
======  ==============================================  ========  =========
V1      each gate on the free spare nearest its         -18.866   --
        detector or register, compare and increment
        combinational, seed ahead of the window end
V2      bit slices: each count bit's gates in one       -0.993    34
        island, the shared gates in another, a buf_2
        of the driver's island on every net that
        leaves it (36 nets found none left)
V       late gates in the islands nearest the           +0.140    37
        detector, compare and increment registered,
        window end ahead of the seed, the flag's D
        one gate from the count's flop, the other
        gates on the spare nearest the mean place of
        their cells, buf_2 repeaters on wide nets
======  ==============================================  ========  =========

V1 spread each detector's logic over up to seven islands, and drive-1
spares drove 0.13 to 0.27 pF. Between V1 and V the late path was cut from
seven gates after the flag's present D to one (``d = not ((q or D) and
k)``), which the RTL allows once its compare and increment are registered
and the window end goes ahead of the seed (design specification, section
5.4). The worst path of V runs from the timing detector's total through
its 32-bit compare, the o22ai_1 of its flag D, a buf_2 and an o21ai_1 into
a count flop.

4 Timing of the new paths
=========================

The 22 spare flops that the change uses were timed on run V's base
database with the flow's extraction, at the slow corner for setup and the
fast corner for hold. Their setup slack runs from +0.14 ns (the count
flops of the timing detector, ``spare_east_3_sdfrtp_1_0`` and
``spare_east_2_sdfrtp_1_0``, behind the 32-bit compare) to +10.4 ns (the
registered increment), and the four ``LOCK_MISSES`` flops have +1.24 to
+1.87 ns. Their hold slack is +0.36 ns or more, so no new path needed a
spare buffer for hold. The flag registers of both detectors, whose D now
passes the nand2_1 of the change, have +1.59 ns of setup and +0.65 ns of
hold at worst. The block's worst setup path is the count flop's above,
and its worst hold path is release 1.1's (+0.174 ns). Sign-off's
extraction puts the worst setup path elsewhere in the change: the read of
``HOLDOFF[19]`` from the AXI read address register through the spare
mux2_1 of that bit into the read data register, at +0.308 ns on the base
and +0.276 ns on the ECO revision.

5 Sign-off
==========

``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit
``82c54cf`` rebuilt release 1.1's two databases, whose final DEFs matched
the checksums of ``eco/misses/start.sha256`` byte for byte, then run V on
both, and judged all four levels. The figures of the two new levels are
listed in the following table.

==========================  ==========================  ==========================
Figure                      ``acq_misses``              ``acq_eco_misses``
==========================  ==========================  ==========================
Verdict                     OPEN (electrical)           OPEN (electrical)
Setup slack, sign-off       +0.308 ns                     +0.276 ns
Hold slack, sign-off        +0.174 ns                     +0.174 ns
Cells added, removed,       0, 0, 0, 0                  0, 0, 0, 0
resized, moved
Nets rerouted               172                         172
Slew, slow corner           164 pins over 0.75 ns,      164 pins over 0.75 ns,
                            worst 1.605 ns              worst 1.668 ns
Slew, typical corner        21 pins, worst 0.938 ns     21 pins, worst 0.985 ns
Capacitance, slow corner    1 pin, 124.5 fF over 115.4  1 pin, 129.5 fF over 115.4
Bench runs                  17 of 17                    17 of 17
Coverage, lines/branches    99.335% / 99.188%           99.335% / 99.188%
Mutants, all/control        30 of 30 / 19 of 20         30 of 30 / 19 of 20
Power (typical)             173.8 mW                    173.8 mW
IR drop, sign-off feed      0.741% VDD                  0.741% VDD
==========================  ==========================  ==========================

The project's own checks then passed on both new levels: the scan flush
through all 8 chains (8,626 flops) and the four-state run of each final
netlist; core_clk insertion and skew within 4 ps of the start revision at
every corner (+4, +2 and +1 ps of insertion on the base, +2, +1 and +1 ps
on the ECO revision, from the coupling of the new wires); 117 spares used
and 463 free in each revision, with none moved or resized and every used
flop on its clock leaf and chain; and the hand-off views with their
abstract, Liberty and constraint checks. The surviving mutant of the
patched copy's draw (105) is the same change as release 1.1's mutant 104,
whose equivalence ``make prove-mutant-104`` proves on the frozen RTL.

The layer-by-layer comparison with release 1.1's GDS found 9 layers
changed in each revision, from li1 to met4, and met5, via4 and every
cell unchanged. The li1 shapes that changed (246 added and 156 removed in
each revision) are the li1 pads of the router's li1-to-met1 contacts,
whose mcon shapes changed by the same counts: the contacts to the spares'
pins, and those of the tie connections that the change took away. The
figures of the base are listed in the following table, those of the ECO
revision differing by less than 4% on each layer.

===================  ======  =======
Layer                Added   Removed
===================  ======  =======
li1 67/20            246     156
mcon 67/44           246     156
met1 68/20           2,590   1,572
via 68/44            967     494
met2 69/20           2,887   1,253
via2 69/44           686     184
met3 70/20           2,238   581
via3 70/44           528     104
met4 71/20           887     165
===================  ======  =======

6 Result
========

The picture ``lock_misses.png`` beside this record draws run V's new
wiring and the spares it uses on the base.

Run V meets every sign-off target of ``acq_misses`` and
``acq_eco_misses`` but the slew and capacitance limits (sign-off's
electrical check). It adds, removes, moves and resizes no cell, reroutes
172 nets of each revision, and leaves met5 and via4 unchanged. Its slew
fails at the slow corner on 164 pins of 39 nets (worst 1.605 ns on the
base and 1.668 ns on the ECO revision, against 0.75 ns) and at the
typical corner on 21 pins, and one count flop's output drives 124.5 fF
(129.5 fF) against 115.4 fF at the slow corner; the fast corner is
clean. Each island holds two buf_2 and stands 100 um or
more from the next and 80 um or more from the detectors, so every net
between islands is driven by a drive-1 cell over more wire than 0.75 ns
allows. Five of those nets are driven by cells of release 1.1 (the seed,
the carrier detector's judge and fall, the timing detector's flag D and
the carrier flag), whose nearest island is too far for any repeater. The
item stays open at both levels (``signoff/pending``). A later metal-only
change of this size needs islands beside the logic it serves, with more
and stronger buffers.
