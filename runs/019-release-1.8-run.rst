019: release 1.8, the whole release run at commit ba2c18e
==========================================================

Run 018 left the compact level's whole sign-off open after its record row was
renewed.  Run 019 is ``make signoff`` at commit ba2c18e in a fresh clone with
an empty build folder, at the release bars (``--release``), with no step run
by hand.  It exited 0 after 11,506 s (3 h 11 min 46 s).  Commit ba2c18e
differs from 0b1e416 (run 018) in the floorplan check (commit 2ac49db), the
list of scripts that ``make signoff`` runs (571de5f), the renewed record rows
of the ECO and compact levels (076a0fd, 0c02f6d) and documents.

Layouts
-------

The four levels were built side by side at fixed thread counts in about six
minutes, to the routed DEFs of run 018 byte for byte:

.. code-block:: text

   1901abd9  build/flow/orrville_hmb_routed.def
   c2b839c3  build/eco2/flow/orrville_hmb_routed.def
   c863c2f7  build/compact/flow/orrville_hmb_routed.def
   52b92f3c  build/wide/flow/orrville_hmb_routed.def

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS orrville_hmb_1100mhz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS orrville_hmb_eco2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS orrville_hmb_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS orrville_hmb_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Figures from each level's report (setup and hold in ps at SS / FF, ``func``
and ``mbist``; power at TT on the workload):

.. list-table::
   :header-rows: 1

   * - level
     - setup
     - hold
     - power
     - coverage lines / branches
     - mutants, all / control
   * - ``orrville_hmb_1100mhz``
     - +33.9 / +196.6
     - +28.2 / +12.7
     - 22.86 mW
     - 98.7 / 95.6%
     - 27 of 30 / 16 of 20
   * - ``orrville_hmb_eco2``
     - +57.9 / +213.2
     - +27.8 / +12.1
     - 22.76 mW
     - 98.9 / 95.8%
     - 27 of 30 / 16 of 20
   * - ``orrville_hmb_compact``
     - +53.7 / +207.2
     - +20.6 / +9.1
     - 22.64 mW
     - 98.9 / 95.8%
     - 27 of 30 / 16 of 20
   * - ``orrville_hmb_wide``
     - +44.9 / +205.2
     - +24.3 / +6.7
     - 19.30 mW
     - 98.7 / 95.7%
     - 27 of 30 / 16 of 20

These are the figures of run 018, as the layouts are the same.  The compact
level's record check passed against the row renewed in run 018 (wire length
695,464 um).  The base level's six planted faults each failed the bench
(faults 6 of 6).

The IR check at full macro activity read 0.586%, 0.646%, 0.604% and 0.607%
(4.1, 4.5, 4.2 and 4.2 mV) on the four layouts.  The project's scripts and
the hand-off views of the four levels and their checks ran beside the
sign-offs and passed, the floorplan checks with the review threshold of
commit 2ac49db.  The hand-off views equal those of run 018 file for file
except the GDS files, which were not compared further.

Not run
-------

The port traces of release 1.3 and the ECO stage of release 1.5 (they run at
commit 6c3a67d only).  DRC read the draws' windows only.
