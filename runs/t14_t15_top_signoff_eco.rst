.. ============================================================================
.. t14_t15_top_signoff_eco.rst
.. Top runs T14 (second sign-off run) and T15 (timing ECO)
.. ============================================================================

=====================================================
T14 sign-off again, and T15: the top's timing ECO
=====================================================

T14's second sign-off run
=========================

``signoff run signoff/nith_pol.toml -j 8 --record`` on T14's layout, with
the configuration gaps of the first run mended, and the extra DRC rules
left out at the top (``[decks] extra_rules = false``, as a release of a
design over 10,000 cells does; on the first run they had not ended after
three hours). The kernel stopped the run's own process for want of memory
when two trial LVS runs (below) were started beside it, after its DRC
decks had ended and before it printed DRC and the checks after it, so it
has no verdict and wrote no figures. What it printed:

::

    PASS  lock, design, size, structure (7 of 7), placement, antenna, grid,
          parasitics, corners, equiv, bench, routing, exceptions, clocks,
          constrained, sdc, coverage, gatesim, crossings (13 of 13), macros,
          power, rtl, ir
    OPEN  electrical   18 of 28 items passed
      fail fanout (every mode and corner): hold9736/X 12, hold9759/X 9 (at most 8)
      fail port_buffers: scan_in[17] to [19], scan_out[16] to [19]
    OPEN  slack        49 of 60 items passed
      fail setup/func/slow_1p08V_125C: -1.6893 ns, u_west_port/head_valid to
        u_distributor/g_queue[3].u_queue/out_valid; 666 of 16463 endpoints miss
      fail hold/func/slow_1p08V_125C: -0.28464 ns; 19 endpoints
      fail hold/func/fast_1p32V_m40C: -0.15779 ns; 27 endpoints
    ERROR lvs          11 of 12 items passed
      error inside/pol_part: nothing shows that this macro is clean: give its
        SPICE as netlist, or give its gds and sign that off first
    OPEN  mutants      1 of 2 items passed (25 of 30, as on the RTL)

DRC
---

The decks' reports were read after the run: the main rules took 96
minutes on one thread a deck (front end, back end, wells, density). Front
end, wells and density had no marker. The back end had 24,688:

=====================  =======  =============================================
Rule                   Markers  Where
=====================  =======  =============================================
M1Fil.a2 to M5Fil.a2   5,295    at the partition copies' outlines
M2Fil.c to M5Fil.c     3,009    at the partition copies' outlines
metal1_pin_Offgrid     16,384   all inside the 16 SRAM macros of the
                                partition copies
=====================  =======  =============================================

The fill markers come from the top's metal fill: density_fill fills
wherever a block's abstract has no obstruction, and T14's final database
held 12,831 to 15,022 top fill shapes a layer on Metal1 to Metal5 inside
the partition outlines, where the partition has its own fill. Merged with
it at the outlines they break the fill rules. flow/common/fill_clear.tcl
now removes every top fill shape on Metal1 to Metal5 that reaches within
1 um of a partition copy (70,188 shapes on T14's final database). It
stops when no instance of the named master exists (seen failing on a
misspelled master).

The metal1_pin_Offgrid markers are the kit's SRAM cells' own Metal1 pin
shapes. The partition's sign-off run takes those macros as black boxes
and reported none; at the top they sit inside the partition's GDS, which
is checked as a whole. scripts/check_drc_in_macros.py finds every kit
SRAM instance in the checked GDS, nested ones too, and passes only if
every marker of the named rule lies inside one: on T14's report all 16,384
do (16,384 may be a cap of the deck's marker count; only the reported
markers are seen). It failed on the M2Fil.a2 markers, which lie outside
(1,726 of 1,726).

LVS
---

Sign-off takes a hardened block as clean only from a run of its own in
which DRC and LVS passed on the same GDS, or from its SPICE netlist. The
partition's DRC stays open on TM2.c, so scripts/write_cdl.tcl writes the
partition as one subcircuit of the kit's cells and SRAM macros. It stops
when an instance is missing: without -include_fillers write_cdl left out
43,254 of the E7 partition's 70,224 instances, which the count caught.
Trial LVS runs on T14 (``--only lvs``):

- with the partition's subcircuit alone: fail, the SRAM macros are neither
  a defined subcircuit nor a device of the kit;
- with the kit's SRAM netlists appended: fail, their bit cells hold ideal
  resistors, which no layout can match.
