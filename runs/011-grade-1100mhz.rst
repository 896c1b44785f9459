011: the 1.1 GHz grade, from the folded sources to the release layout
=====================================================================

Release 1.3 is Orrville-HMB at 1.1 GHz: ``clk`` at 909 ps and ``cfg_clk``
at 1,818 ps, in the outline, pins, pin order and macro places of release 1.2.
This record holds the steps before the release run, in the order they were
taken.  The release run itself is in run 012.

Fold of ECO 1
-------------

The two patches of release 1.2 (``eco/rtl.patch`` and ``eco/bench.patch`` at
commit e311501) were applied with ``patch -p1 -F0`` to a copy of ``rtl/``
and ``tb/`` at that commit, with no fuzz and no offset.  The patched
``rtl/cfg_regs.v`` is the new ``rtl/cfg_regs.v``; the patched bench files
(``hmb_model.sv``, ``orrville_hmb_tb.sv``, the new ``slave_errors_case.svh``)
equal the locked bench of the grade byte for byte, as do the bench files that
the patch does not touch.

Before any change for the clock, the folded RTL was synthesized at the 1.0 GHz
constraints of release 1.2 (``make synth SYNTH_DIR=build/synth-fold``, 8 s,
58,900 cells and 11,780 registers, the cell count of the ECO level's
synthesis in run 010), and the equivalence tool compared that netlist with
the patched RTL of release 1.2 as the reference (``make eq
EQ_NETLIST=build/synth-fold/orrville_hmb.v EQ_STAGES=build/synth-fold/stages
EQ_RTL=<the patched copy of rtl/>``, the job of ``make eq``: both clocks,
``scan_en`` held at 0, the 18 macros compared at their pins, registers
free).  Verdict: EQUIVALENT, exit 0, 11 s.
