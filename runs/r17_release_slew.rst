R17: first release run of 1.1, one slew over its limit
=====================================================

The first release run of 1.1 was one ``make signoff`` from a fresh clone of commit 8520a11, with ``build/`` an empty
folder and the locked limits beside the checkout. It built the layout of R16e unchanged, and the sign-off command
took 44 minutes 48 seconds. It ended SIGNOFF FAIL on the electrical check alone, so ``make`` stopped before the own
checks::

    FAIL  electrical   25 of 28 items passed, 181 s
        fail slew/func/slow_1p08V_125C: 4 pins over; worst _52184_/B2 2.544 ns (at most 2.507), _51797_/A1 2.544 ns
    PASS  drc          3 of 3 items passed, 1859 s
    PASS  lvs          11 of 11 items passed, 1078 s
    SIGNOFF FAIL microburst (not signed off): 27 passed; failed: electrical; open: mutants

The four pins are the loads of one net, ``_21252_``, which an ``o21ai_1`` at (1,082, 469) um drives over 430 um of
wire to three ``a22oi_1`` at x = 648 to 655 um, in spine A. The ECO stage reported no pin over a limit before its
change: its extraction reads the kit's nominal wire capacitance, while sign-off's slow corner reads 12% more, and
the stage ran its slew repair, with a margin of 15%, only when a pin was already over its limit in its own
reading. Release 1.0 had no net that close to the limit.

The fix runs the slew and capacitance repair with its margin in every ECO round, and routes the change where a
cell changed. On R17's routed database the first round now puts a buffer (``load_slew53073``) on the net, with 709
cells changed in all, most of them the clock skew step, and no marker left. The release run R18 follows from the
fix.

Everything else passed as in R16e, with these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - R17
   * - setup slack, slow corner, func and bist / shift
     - +0.627 / +15.50 ns
   * - hold slack, fast / typical / slow
     - +0.062 / +0.123 / +0.179 ns
   * - power at the workload's peak window (typical) / static drop
     - 117.3 mW / 0.34% (4.12 mV)
   * - router markers, wire, vias
     - 0, 3.73 m, 415,997
   * - DRC and LVS with fill
     - clean, every rule of the kit's main and extra decks; LVS passes
   * - Activ density, global and lowest 800 um window, as the GDS stage computes them
     - 35.4% and 25.0%
   * - mutants, general and control draws
     - 25 of 30 (the same five survivors as release 1.0), 17 of 20
