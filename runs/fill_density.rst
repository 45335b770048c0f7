=================
Fill and density
=================

Release 1.0 put no metal or active fill into either level's GDS, and the
kit's density rules were run at neither. This record covers the kit's fill
on both final layouts of the 056cde3 build (``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--release``, SIGNOFF PASS at both levels) and the sign-off DRC
with the density rules and LVS on the filled GDS.

The kit's fill and a block
==========================

The kit's fill (``filler.py`` with its three macros for active and poly,
Metal1 to Metal5, and TopMetal1 and TopMetal2) fills only the holes of the
EdgeSeal layer, so it needs a seal ring around the die. Run as the kit gives
it on the engine's final GDS (``klayout -n sg13g2 -zz -r filler.py -rd
output_file=... -rd no_activ``, 43 s), it wrote a GDS of exactly the input's
size with no shape on any fill layer and no fill cell.

``flow/fill/fill.py`` therefore prepares a run-time copy for it with:

* a ring on EdgeSeal (39/0) around the die, whose hole is the die less 1 um,
* no-fill shapes on Activ and GatPoly (1/23, 5/23) over every instance,
  because sign-off's DRC allows fill in the design's top cell but no device
  layer over a cell (``signoff help decks``),
* no-fill shapes on Metal1 to Metal4 (8/23 to 50/23) over every SRAM, whose
  abstract blocks those layers.

The kit's script then runs unchanged on that copy, and ``fill.py finish``
holds each kit output to the final GDS (every instance and every shape of the
top cell) and writes the final GDS with the fill flat in its top cell, with
no ring, no no-fill shape and no new cell. ``make fill`` does this for both
levels into ``build/fill/NAME/NAME_filled.gds``, and ``make fill-selftest``
holds the step to a block that already holds fill and to a fill output that
lost a wire.

Two fills were run. The first used the kit's batch settings throughout. The
second keeps them for active, poly and top metal fill, and runs Metal1 to
Metal5 from a run-time copy of the kit's macro with every distance between
fill shapes at 0.42 um, the least that the kit's own dialog accepts, instead
of its batch defaults of 1.5 um (Metal1, Metal2) and 2 um (Metal3 to
Metal5). ``make fill`` runs the second.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - What it is
   * - kit density, unfilled
     - the kit's ``density.drc`` alone on the engine's final GDS (4 min)
   * - filled, batch settings
     - ``signoff run signoff/NAME_filled.toml --only drc,lvs`` on the GDS
       filled with the kit's batch settings (engine: density and LVS, the
       rest of the deck stopped by hand once the second fill was ready; top:
       whole, 99 min 47 s)
   * - filled, metal at 0.42 um
     - the same on the engine's GDS of ``make fill`` at commit 4ad72e2
       (``build/signoff/clu_engine_filled2``)

The kit's fill took 6 min on the engine and 38 min 41 s on the top with its
batch settings, nearly all of the top's in the active and poly step. With the
two runs side by side, ``make fill-engine`` took 5 min 6 s and ``make
fill-top FILL_BUILD=build/fill_new`` 52 min 34 s, of which the top's metal fill at 0.42 um took 52 min
and its active fill 30 min. The top's GDS from ``make fill`` (318 MB) holds
4,787 active and poly fill shapes, 3.70 million Metal1 to Metal5 fill
shapes and 45,424 on the top metals, but no DRC or LVS has read it yet.

Densities
=========

From the density step of each run (``drc/density.log``), in % of the die
(prBoundary, 1,759,543 um2 for the engine, 8,932,743 um2 for the top):

.. list-table:: clu_engine
   :header-rows: 1

   * - Layer
     - Limit
     - unfilled
     - batch settings
     - metal at 0.42 um
   * - Activ
     - 35 to 55
     - 30.63
     - 32.88
     - 32.88
   * - GatPoly
     - 15 or more
     - 18.48
     - 19.84
     - 19.84
   * - Metal1
     - 35 to 60
     - 26.20
     - 26.45
     - 32.90
   * - Metal2
     - 35 to 60
     - 14.33
     - 21.46
     - 33.07
   * - Metal3
     - 35 to 60
     - 17.79
     - 23.84
     - 35.72
   * - Metal4
     - 35 to 60
     - 17.64
     - 22.64
     - 35.79
   * - Metal5
     - 35 to 60
     - 9.57
     - 21.05
     - 44.84
   * - TopMetal1
     - 25 to 70
     - 5.73
     - 32.33
     - 32.33
   * - TopMetal2
     - 25 to 70
     - 0.00
     - 46.34
     - 46.34

.. list-table:: clu_top
   :header-rows: 1

   * - Layer
     - Limit
     - batch settings
   * - Activ
     - 35 to 55
     - 30.59
   * - GatPoly
     - 15 or more
     - 20.15
   * - Metal1
     - 35 to 60
     - 25.35
   * - Metal2
     - 35 to 60
     - 22.94
   * - Metal3
     - 35 to 60
     - 24.10
   * - Metal4
     - 35 to 60
     - 23.10
   * - Metal5
     - 35 to 60
     - 22.03
   * - TopMetal1
     - 25 to 70
     - 31.88
   * - TopMetal2
     - 25 to 70
     - 49.24

Markers
=======

.. list-table:: Density markers by rule (count)
   :header-rows: 1

   * - Rule
     - engine, batch settings
     - engine, metal at 0.42 um
     - top, batch settings
   * - AFil.g, global Activ at least 35%
     - 1
     - 1
     - 1
   * - M1.j, global Metal1 at least 35%
     - 1
     - 1
     - 1
   * - M2.j, global Metal2 at least 35%
     - 1
     - 1
     - 1
   * - M3.j to M5.j, global at least 35%
     - 3
     - 0
     - 3
   * - M1Fil.h, Metal1 in an 800 um window at least 25%
     - 0
     - 0
     - 19
   * - M2Fil.h to M5Fil.h, the same for Metal2 to Metal5
     - 23
     - 0
     - 157

These are the markers of the density step. With metal at 0.42 um only the
global minima of Activ, Metal1 and Metal2 stay, and every 800 um window
passes.
Active fill may go only where no cell stands (7.2% of the engine's die, 3.4%
of the top's), since the rows are closed with filler cells, and the 1 um
metal fill squares, with 0.42 um to each wire, seldom fit between the signal
wires of Metal1 and Metal2.

On the top filled at the batch settings the whole deck ran, the kit's extra
rules included, in 5,984 s, and the density rules were the only ones to fail
(the sign-off run's lines, one a rule)::

    FAIL  drc          3 of 14 items passed, 5984 s
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1830.24, 1220.16) in clu_top
            fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.' at (1830.24, 1220.16) in clu_top
            fail rule/M1Fil.h: 19 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' ...
            fail rule/M2.j: 1 ...
            fail rule/M2Fil.h: 37 ...
            fail rule/M3.j: 1 ...
            fail rule/M3Fil.h: 34 ...
            fail rule/M4.j: 1 ...
            fail rule/M4Fil.h: 37 ...
            fail rule/M5.j: 1 ...
            fail rule/M5Fil.h: 49 ...

LVS passed on both layouts filled at the batch settings (engine 10 of 10
items in 603 s, top 11 of 11 in 2,564 s)::

    PASS  lvs          10 of 10 items passed, 603 s
    PASS  lvs          11 of 11 items passed, 2564 s
            note: black boxes, not checked inside: clu_engine (passed in build/signoff/clu_engine/report.json)

Release 1.1 layouts
===================

``make fill`` and then ``make signoff-filled`` ran on the layouts of the
release 1.1 build of commit 36c945f (clean clone, ``make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--release``). ``make fill`` took 4,244 s for both
levels. The whole deck, density rules included, and LVS ran on each filled
GDS:

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 14 40

   * - Level
     - DRC
     - failing rules
     - LVS
     - Markers
   * - ``clu_engine``
     - 4,243 s
     - 3
     - pass, 610 s
     - AFil.g, M1.j, M2.j, one each
   * - ``clu_top``
     - 3,504 s
     - 2
     - pass, 2,297 s
     - AFil.g, M1.j, one each

.. list-table:: Density in % of the die (``drc/density.log``)
   :header-rows: 1
   :widths: 22 18 30 30

   * - Layer
     - Limit
     - ``clu_engine``
     - ``clu_top``
   * - Activ
     - 35 to 55
     - 33.06
     - 30.77
   * - GatPoly
     - 15 or more
     - 19.74
     - 20.04
   * - Metal1
     - 35 to 60
     - 33.00
     - 32.94
   * - Metal2
     - 35 to 60
     - 32.79
     - 36.15
   * - Metal3
     - 35 to 60
     - 35.39
     - 37.98
   * - Metal4
     - 35 to 60
     - 35.24
     - 38.74
   * - Metal5
     - 35 to 60
     - 44.55
     - 45.65
   * - TopMetal1
     - 25 to 70
     - 32.33
     - 31.88
   * - TopMetal2
     - 25 to 70
     - 46.34
     - 49.24

With metal at 0.42 um the top now fills Metal2 to Metal5 past the global
minimum and every 800 um window, which the batch settings had left short.
The engine's figures moved by up to 0.3 points from the 056cde3 layout, with
its spare groups and repairs. No other rule failed, and the window rules
(MnFil.h) passed at both levels.

What would close the rest
=========================

Neither was tried. The engine closes its rows with ``sg13g2_fill_1`` and
``sg13g2_fill_2`` alone, whose Activ is about 29% of their area, against
about 37% for ``sg13g2_fill_8``. With the larger filler cells where they fit,
as the top has, the engine's Activ would rise by up to 3 points of the die,
an estimate from the cells' own layout, which is about what AFil.g lacks.
Metal1 and Metal2 lack 2.1 and 1.9 points of the die. The global rules are
the chip's, judged over its whole die, so the chip's fill outside the block
can make them up.

Not checked
===========

The fill's effect on timing: no extraction read the filled layout, so every
timing figure rests on the unfilled one. The deck's rules other than
density on the engine's GDS of ``make fill``, and LVS on it, had not finished
when this record was written, nor had those on the engine filled at the
batch settings, whose deck was stopped by hand. The top's GDS of ``make
fill`` on the 056cde3 layout had no DRC and no LVS, while those of the
36c945f layouts had both (section Release 1.1 layouts). No chip-level
density check has seen the block.
