Run 34: delay-cell chains in the hold step, and release 1.6.1
===============================================================

The metal-only stage's hold step put at most one ``HB1xp67`` delay cell on
a new hop, about 9.3 ps at FF after the 0.95 early derate, and stopped on
any hop more than about 6 ps short of its margin. Row H2's own case, a hop
about 17 ps short, would have stopped the stage. Release 1.6 had cut the
reversed-mapping check from a 20 ps margin to 10 ps, at which one cell per
hop sufficed, and had called H2 closed.

What changed
------------

``flow/spare_map.py`` (c544077) now gives each short hop as many delay
cells as its estimate needs, chained on the pin where the hop enters the
patch, the cell nearest that pin driving it. The short hops of one patch
share the free delay cells within the reach (one to a cluster): the step
takes the first choice, worst hop first and nearest cells first, in which
every hop gets its cells. It stops with one hop's figure when no cell, or
too few, lie within that hop's own reach, and with every short hop's figure
when no choice serves them all. A search of over 100,000 steps stops the
mapping as well. A mapping with no short hop, as in every released
revision, is unchanged.

``tools/rev4.mk`` (33f9ffe):

* ``make rev4-hold-reversed`` maps revision 4's patch with the flop choice
  reversed at a 20 ps margin again, in the stage's 50 um reach. It no
  longer lays the mapping out, since the mapping stops (below), and the
  check expects that stop with those figures.
* ``make rev4-hold-h2case`` maps the reversed choice at a 22 ps margin,
  where the worst hop is 17.1 ps short as row H2's is, in a 70 um reach,
  lays it out in ``build/rev4/h2case`` and times it. It fails unless a hop
  takes a chain and every changed pin keeps 3.2 ps of hold at FF.
* ``make rev4-hold-faults`` adds a 100 ps margin to its case with no cell
  in reach: one hop then needs 11 cells and finds three.

``make signoff`` runs ``rev4-hold-h2case`` after ``rev4-hold-reversed``.

The hops
--------

Revision 4's patch with the flop farthest in arrival (``spare_c19_dff_0``)
has these new hops under 22 ps, on the estimate at FF with 8 ps of
uncertainty and the 0.95 derate:

.. code-block:: text

    spare_c19_dff_0 -> prdata[4]:        slack 4.9 ps, entering at _07_/A1
    spare_c19_dff_0 -> spare_c19_dff_0:  slack 6.7 ps, entering at _10_/A1
    net net4178 -> spare_c19_dff_0:      slack 13.6 ps, entering at _09_/A
    net net6 -> spare_c19_dff_0:         slack 19.9 ps, entering at _05_/A

At a 20 ps margin all four are short and need 2, 2, 1 and 1 cells. The
compact has one delay cell per cluster, and five of them lie within 50 um
of one entry or another: ``spare_c16``, ``spare_c19``, ``spare_c06``,
``spare_c07`` and ``spare_c10``. The entries ``_07_``, ``_09_`` and ``_05_``
stand in cluster 16 at the south edge, 42 um from cluster 19, so ``_09_``
reaches two of them and ``_07_`` three.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Script of 1a6ed78 (release 1.6)
     - Script of c544077
   * - ``rev4-hold-reversed``, 20 ps, 50 um
     - fails: the mapping stops, "4.9 ps of hold at FF, and 14.3 ps with a
       delay cell, under 20 ps", which is not the stop that the check
       expects
     - passes: the mapping stops, "the 4 short hops need 6 delay cells of
       about 9.3 ps together, and the 5 free within 50 um of their entries
       cannot serve them all, under 20 ps"
   * - ``rev4-hold-h2case``, 22 ps, 70 um
     - fails: the mapping stops, "4.9 ps of hold at FF, and 14.3 ps with a
       delay cell, under 22 ps"
     - passes: six cells in chains of two and one; hold at FF after routing
       129.3 ps at the flop's data pin and 80.3 ps at ``prdata[4]``
   * - ``rev4-hold-faults``
     - (reach 0 only) passes
     - passes: reach 0, and a 100 ps margin where a hop needs 11 cells and
       three lie within 50 um

The failures in the middle column were run in a clean clone of 34d7667
with ``flow/spare_map.py`` of 1a6ed78 put back (``make rev4-hold-reversed``
and ``make rev4-hold-h2case`` exit 2 with the lines quoted).

The chains of ``rev4-hold-h2case``:

.. code-block:: text

    2 delay cells spare_c19_delay_0 -> spare_c16_delay_0 at _07_/A1 for spare_c19_dff_0 -> prdata[4]:
        4.9 ps becomes about 23.6 ps, 38.1, 6.4 um away
    2 delay cells spare_c18_delay_0 -> spare_c10_delay_0 at _10_/A1 for spare_c19_dff_0 -> spare_c19_dff_0:
        6.7 ps becomes about 25.4 ps, 53.2, 38.5 um away
    delay cell spare_c06_delay_0 at _09_/A for net net4178 -> spare_c19_dff_0: 13.6 ps becomes about 23.0 ps, 52.6 um away
    delay cell spare_c07_delay_0 at _05_/A for net net6 -> spare_c19_dff_0: 19.9 ps becomes about 29.2 ps, 65.7 um away

The stage wired 13 spares, routed 32 changed nets below M5 with every other
net held (0 router markers, 0 open nets), and read through the changed pins
and design-wide with the sign-off's constraints:

.. list-table::
   :header-rows: 1

   * - Reading (flow)
     - Revision 4 as released
     - ``rev4-hold-h2case``
   * - hold at FF, the new flop's data pin
     - 51.3 ps
     - 129.3 ps
   * - hold at FF, ``prdata[4]``
     - 50.9 ps
     - 80.3 ps
   * - hold at FF, worst changed pin, func
     - 33.0 ps
     - 36.9 ps
   * - shift setup at SS, worst changed pin
     - 36.1 ps
     - 36.2 ps
   * - design-wide setup at SS, func
     - 16.2 ps
     - 16.2 ps
   * - design-wide hold at FF, func
     - 10.2 ps
     - 10.2 ps

The estimate leaves the wires out: after routing the flop's pin holds
129.3 ps against the 23.6 to 29.2 ps estimated. The H2 case was not taken
through the sign-off command; its routed database stays in the build.

A mapping at an 18 ps margin in the 50 um reach (run by hand on the
mapping alone, not laid out) needs five cells for three short hops. Taking
the nearest cells worst hop first would give ``_07_`` the cells of clusters
16 and 19 and leave ``_09_``, which reaches only those two, none; the
search gives ``_07_`` clusters 16 and 6, ``_10_`` clusters 7 and 10, and
``_09_`` cluster 19, and serves all three.

Release run
-----------

``make signoff RELEASE=1 THREADS=8`` ran from a clean checkout of commit
397840a beside the locked limits, from 15:29:26 to 18:08:33 UTC on
2026-12-27 (159 minutes 7 seconds at 8 threads), with ``build/`` an empty
folder, and changed no committed file. Commit 397840a holds the flow change
above and the interface text of the same release. The commits after it
change documents, run records and the tools' README. CI ran beside it on a
fresh clone of 34d7667 with an empty ``HOME``: 25 of 25 passed in 19
minutes 14 seconds.

The eight routed DEFs are identical, byte for byte, to run 33's:

.. code-block:: text

    c83e01e4  build/layout/7_eco.def                          revision 1, release 1.0
    b7df7a5f  build/eco/drop_red/layout/8_drop_red.def        revision 2, ECO, release 1.1
    f919fbf9  build/rev2/layout/7_eco.def                     revision 2, full layout, release 1.2
    c162621f  build/g1200/layout/7_eco.def                    the 1.2 GHz grade, release 1.3
    7681ef39  build/base/layout/7_eco.def                     the spare-cell base, release 1.4
    fd6e00e0  build/rev3/layout/8_ef_yellow.def               revision 3, metal only, release 1.4
    037d6e7a  build/compact/layout/7_eco.def                  the compact derivative, release 1.5
    7e1d4f22  build/rev4/layout/8_status_refused.def          revision 4, metal only, release 1.6

(first eight hex digits of each sha256; run 33 gives them in full). The
changed ``flow/spare_map.py`` made revisions 3 and 4 map their patches
again; neither has a short hop, and both DEFs came out the same.

.. code-block:: text

    SIGNOFF PASS tcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tcb_drop_red: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tcb_rev2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tcb_1200mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tcb_spare_base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tcb_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tcb_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tcb_rev4: 30 passed; not applicable: antenna, rebuilt, levels, faults

``112 passed, 0 failed``: run 33's 111 and ``rev4-hold-h2case``. The
release run's ``rev4-hold-reversed``, ``rev4-hold-h2case`` and
``rev4-hold-faults`` printed the stops and chains quoted above, with the
same figures.

The two streams took 159 minutes where run 33's took 127; run 34 had CI
beside it for 19 of its first 35 minutes, and the H2 case adds one
metal-only layout.
