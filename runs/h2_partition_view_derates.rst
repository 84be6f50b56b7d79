.. ============================================================================
.. h2_partition_view_derates.rst
.. The partition's timing views against its own derated timing
.. ============================================================================

======================================================
H2: the partition's timing views leave out its derates
======================================================

Run T20's record left open why the partition's slow view asks 1.742 ns of
setup at ``rst_n`` while the partition alone, timed with the view's own
SDC and extraction, asks 2.03 ns. Run H2 timed every input of E12's final
database both ways with ``scripts/view_derate_gap.tcl`` (commit 2f57127 and
later, the tree views' SDC and scaled extraction of each corner, each
input's delay set to 0 and no clock uncertainty) and compared the table
with the views by ``scripts/view_derate_summary.py``.

The views equal the partition's timing with every derate set to 1, to
0.1 ps on each of the 108 timed inputs at both corners. ``write_timing_model``
leaves out ``set_timing_derate`` (late 1.05, early 0.95 on cells and nets in
``constraints/pol_part/func.sdc``). The uncertainty is not lost: the top
applies its own to each check at the copies' pins. The tool's lines::

    slow
    108 ports timed, 6 without a timed path
    view against the derate-free timing: largest difference 0.0001 ns
    setup gap (derated less derate-free): 0.044 ns (test_mode) to 0.291 ns (rst_n)
    hold gap (derated less derate-free): 0.111 ns (test_mode) to 0.198 ns (op_data[40])
    fast
    108 ports timed, 6 without a timed path
    view against the derate-free timing: largest difference 0.0001 ns
    setup gap (derated less derate-free): 0.021 ns (test_mode) to 0.107 ns (rst_n)
    hold gap (derated less derate-free): 0.048 ns (test_mode) to 0.084 ns (op_data[4])

The six ports without a timed path are ``bist_cmd[26]`` to ``bist_cmd[31]``.
The tables are in ``runs/excerpts/h2_view_derate_gap_slow.txt`` and
``h2_view_derate_gap_fast.txt``, written by the script.

For ``rst_n`` at the slow corner the partition alone times the recovery
path at 3.79 ns from the pin against a capture clock 2.10 ns after its
source (with derates), where the derate-free timing gives 3.61 ns and
2.21 ns; with 0.34 ns of recovery time that is 2.033 ns against 1.742 ns
of setup, the 0.291 ns of the gap.

What it means
=============

- Every input setup and hold arc of the views is short by 5% of the
  partition's internal data path and clock path: at the slow corner by
  0.04 to 0.29 ns for setup and 0.11 to 0.20 ns for hold, at the fast
  corner by 0.02 to 0.11 ns and 0.05 to 0.08 ns. The top's repair and its
  sign-off, both timed through the views, therefore see the partition's
  inputs as easier than they are.
- The clock-to-output arcs are delay arcs, which the top derates as a whole
  (``constraints/nith_pol/func.sdc`` sets the same derates), so outputs keep
  their margin.
- Flat timing of both final netlists reads the derates in full. On T20 with
  E12 it passed at both corners (slow setup +0.102 ns, recovery into the
  copies +0.24 ns, fast hold +0.047 ns), so no miss was hidden there; the
  top's reset bound (``flow/nith_pol/eco2.sdc``) stands in for the largest
  gap, at ``rst_n``.
- Not done: the views are not mended. A mend would add each port's gap from
  this table to its setup and hold arcs when the views are written, which
  changes the views and therefore the top's build from its clock tree on.
