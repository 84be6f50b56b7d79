# Nith-POL

Nith-POL is the per-flow traffic isolator of a 16-port GPON OLT. It judges every
frame descriptor from the GEM framer against the EWMA rate and share of its flow, its
subscriber and its port/class, and returns a pass or drop verdict to the queue manager
in descriptor order, at up to 120 M descriptors/s. It is built in IHP SG13G2 at
120 MHz as one top level, `nith_pol`, around four copies of the hardened partition
`pol_part`, with 18 SRAM macros.

![Routed partition](doc/images/pol_part_layout.png)

The picture is the partition's signed-off layout of run E17 (GDS), built
by make in the build clone at commit 15ce97c (`flow/common/layout_picture.py`,
the Makefile's picture rule), with the four table macros stacked against the
west edge and the logic bands between them.

![Routed top](doc/images/nith_pol_final.png)

The top's final layout after its third timing ECO round, run T25 (GDS),
built by make in the build clone at commit 15ce97c on the views of
partition E17 (`flow/common/layout_picture.py`, the make rule's command);
it is not signed off (below). The four partitions lie beside the
spine, the counter memories across the spine's ends, and the TopMetal1 and
TopMetal2 grid over the whole block.

**Both levels are signed off from the release build, and release 1.0 is
commit b49fdd1.** Since then the partition's RTL has changed (the zero
sweep owns the macro ports while it runs, commit 62f7ff3) and so have the
top's `tms` and `tdi` constraints (commit b4cf567). The partition of this
RTL, run E17, has SIGNOFF PASS in make's own sign-off run at commit
15ce97c, with the partition's own checks passing
(`runs/e17_t25_core_box_build.rst`). Every ECO round of E17 routes
inside the partition abstract's box (the die margin is obstructed from
the first round's input on), so the abstract of its final layout equals
the one that the top is placed with. Run E16's first round routed two nets
in that margin, and the top around it, run T24, failed its macros check. The top around E17, run
T25, was built again from its clock tree to its final GDS. Make's
sign-off of T25 is SIGNOFF FAIL on the record check alone: 30 checks
passed (setup +0.0048 ns, hold +0.030 ns, macros, DRC, LVS, scan on 20
chains), and the record check read excepted_endpoints 18,964 against the
18,996 of T22 in `runs/signoff.csv`, which a `--record` run of T25 has
not yet rewritten. T25 is not signed off, and no own check of `make
signoff` has run on it (`runs/e17_t25_core_box_build.rst`). The figures
below are release 1.0's unless a row names E17. The release build is `make -k signoff` in a fresh clone
with an empty build folder of its own, followed by `signoff run --release`
on each level (`runs/e13_e14_release_build.rst`,
`runs/t21_release_top.rst`, `runs/t22_release_signoff.rst`).

- Partition `pol_part`, run E14 (the clone at commit 83286ca): SIGNOFF PASS
  with 30 checks in make's own sign-off run (again at c9b8e2e) and in
  `signoff run --release` (`runs/excerpts/pol_part_release.txt`): setup
  +0.087 ns, hold +0.082 ns, clock port skew 0.385 ns (limit 0.5),
  electrical, DRC and LVS clean, 17.24 mW. Every own check of `make
  signoff` on the partition passed.
- Top `nith_pol`, run T22 (built at commit bf3221b): SIGNOFF PASS with 30
  checks in a complete `--record` run, with 31 in make's own sign-off run
  (the record check compared), and with 31 in `signoff run --release`
  (`runs/excerpts/nith_pol_t22_release.txt`): setup +0.040 ns, hold +0.033
  ns, port skew 0.461 ns (limit 0.5), DRC and LVS clean, static drop 0.331%,
  89.85 mW. Every own check of `make signoff` on the final layouts and
  netlists passed (flat timing at both corners in every mode, decap and
  spares, static drop and strap current at 1.25 x full load, tap currents,
  TopMetal2 spacing, scan shift on all 20 chains, MBIST and idle power on
  the final netlists, four-state, the faulty-SRAM MBIST test), and `make
  handoff` built both view sets and its completeness check passed.
- T22 is the release build's third ECO round of the top. The top of the
  second round (run T21) had missed setup by 6 ps at one clock-gate enable
  in its release run (`runs/t21_release_top.rst`).
- The release build is not one make from one commit. The clone moved from
  fcdfcc0 to 83286ca for the partition's third ECO round, and to 5dd458a,
  73a8eec and bf3221b for the top's; each time make found every earlier
  stage up to date by content and went on from the changed stage. The
  partition's release run was made at 83286ca, and no partition input has
  changed since. Make's last `make -k -j2 signoff` started at c9b8e2e, and
  the clone was brought to b49fdd1 (the top's rows of `runs/signoff.csv`
  from T22's `--record` run) before make reached the top's sign-off; the
  top's release run and `make handoff` ran at b49fdd1. Commits after
  bf3221b changed records, pictures and `runs/signoff.csv` only.
- The first release run of T22 was started beside make's own run and
  failed: make's partition sign-off had emptied the folder from which the
  top's run reads the partition's report. It was run again once that
  report was written, and passed.

## Targets

Each figure names its run (see `runs/index.rst`) and the commit it was measured on.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Block throughput, strict rotation | >= 120 M/s | 120 M/s | block bench `saturation` in the top's sign-off, T22 `--release`, b49fdd1 |
| Full load carried (108 M/s offered) | no growing backlog | 108.11 of 108.03 M/s | same |
| Partition latency | <= 11 cycles | 9 cycles | partition bench, E14 `--release`, 83286ca |
| MBIST run, RTL | < 50,000 cycles | 6,105 cycles, 18 of 18 macros pass | block bench in the top's sign-off, T22 `--release`, b49fdd1 |
| MBIST run, final netlists | < 50,000 cycles | 6,106 cycles, 18 of 18 pass (top and partition final netlists) | `scripts/mbist_final.sh` in `make signoff`, T22 with E14, b49fdd1 (T20 the same) |
| Partition routed setup, slow corner, sign-off | >= 0 ns | E17: +0.030 ns, the aging sweep's subscriber write into the subscriber SRAM's enable (first E17 pass, with its margin nets routed again after the last round: -0.008 ns there; E16: +0.042 ns; E14: +0.087 ns) | E17, make's sign-off, 15ce97c |
| Partition routed hold, every corner, sign-off | >= 0 ns | E17: met, 0.040 ns (E16: 0.039 ns; E14: 0.082 ns) | E17, 15ce97c |
| Partition clock port skew, sign-off | <= 0.5 ns | E17: 0.496 ns, 4 ps inside the limit (E16: 0.498 ns; E14: 0.385 ns; E8: 0.516 ns) | E17, 15ce97c |
| Partition power, sign-off workload | estimate | E17: 17.36 mW (E16: 17.35 mW; E14: 17.24 mW; E7: 21.65 mW) | E17, 15ce97c |
| Partition capacitance, slew and port buffers, sign-off | no violation | E17: none (first E16 pass: 4 flow SRAM outputs up to 71.4 fF; E10: 73.9 fF) | E17, 15ce97c |
| Partition antenna, sign-off | ratio <= 200 | passes (E4: 2 nets at 238.3 and 247.5) | E14 `--release`, 83286ca |
| Partition detailed route and opens | 0 violations, no open | 0 violations, no open (E13: a Metal5 short to VDD; E11: clk in two pieces) | E14 `--release`, 83286ca |
| Partition DRC | clean | clean on the main rules; a release of over 10,000 cells leaves the extra rules out | E14 `--release`, 83286ca |
| Partition LVS | clean | clean (E13: the Metal5 short; E11: the clk open) | E14 `--release`, 83286ca |
| Partition Activ / Metal1-5 density | >= 35% | judged on the block since the lock's change; the GDS keeps its fill (E7: 35.63% Activ) | E7, 7b60942 |
| Partition utilization, final | 52% +/- 3 | 49.9% as the plan defines it (E7: 53.3%, before the smaller tree) | `make check-floorplan` on the final layout, E8, 59420c9 |
| Partition spare groups | >= 1.5%, reach <= 120 um, groups <= 50 um | E17: 2.64% in 70 groups, reach 117.1 um (E14: 2.67%, 117.6 um; E8: group 22 at 60.5 um) | `scripts/check_decap_spares.py` in `make signoff`, E17, 15ce97c |
| Partition decap | >= 4% | E17: 4.76% (E14: 4.81%) | same |
| Partition IR and strap current | within the shares | E17: 0.081% at 1.25 x full load against 0.75%, worst share Metal1 0.11 of its limit (E16: 0.082%; E14: 0.095%) | `scripts/check_ir_em.py` in `make signoff`, E17, 15ce97c |
| Scan shift, 20 chains | every chain end to end | SCAN PASS on the final netlists (partition E14, top T22; 2,478 flops on the longest chain) | `make top-scan` in `make signoff`, T22 with E14, c9b8e2e |
| Partition placed setup, slow corner | >= -0.42 ns | -0.154 ns | R3/R4 placement, 8a5e9c4 |
| Top placed setup, slow corner | >= -0.42 ns | -0.384 ns (worst a scan input) | T5 placement |
| Top after clock tree | >= 0 ns | -0.012 ns, 1 endpoint (T19 the same; T18: -0.473 ns; T16: -1.203 ns) | T21, 83286ca |
| Top at global route | >= 0 ns | setup -0.777 ns, hold -0.270 ns (T19: -0.876 ns; T18: -1.224 ns) | T21, 83286ca |
| Top global route overflow | 0 | 0 (T5: 224,094) | T21, 83286ca |
| Top detailed route | 0 violations | 0, 3.27 m of wire (T10 on the platform's tracks: 6,688 after 5) | T21, 83286ca |
| Top routed setup, slow corner, sign-off | >= 0 ns | +0.040 ns in func and mbist, worst the south counter memory's read into its collar (T21: -0.006 ns at one clock-gate enable; T20: +0.126 ns) | T22 `--release`, b49fdd1 |
| Top routed hold, every corner, sign-off | >= 0 ns | met, +0.033 ns at the fast corner (T20: +0.047 ns) | T22 `--release`, b49fdd1 |
| Top fanout, slew, capacitance, port buffers, sign-off | no violation | none; clock port skew 0.461 ns (limit 0.5), clock-pin slew 105.5 ps (T18: one clock buffer at fanout 16) | T22 `--release`, b49fdd1 |
| Top antenna, sign-off | ratio <= 200 | passes (T15: 4 nets over, 209.3 to 551.4); the stricter deck of the sign-off notes is a pending row | T22 `--release`, b49fdd1 |
| Top DRC, main rules | clean | clean: no marker on the main and density decks; a release of over 10,000 cells leaves the extra rules out (T18: 8,820 fill markers at the copies' edges and 16,384 off-grid pin markers inside the kit's SRAMs) | T22 `--release`, b49fdd1 |
| Top LVS | clean | clean, the partition taken from its own passing run | T22 `--release`, b49fdd1 |
| Flat timing, both final netlists | >= 0 ns | passes in every mode at both corners: slow setup +0.040 ns (func, mbist), recovery into the partition copies +0.37 ns, scan +3.647 ns, hold 0.046 ns; fast hold 0.033 ns (T20: +0.102 ns setup) | `scripts/flat_timing.sh` in `make signoff`, T22 with E14, b49fdd1 |
| Top decap | >= 4% | 4.60%: the third ECO round refills decap into free rows ahead of its reroute (T21: 4.35%; T15: 3.55%) | `scripts/check_decap_spares.py` in `make signoff`, T22, b49fdd1 |
| Top spare groups | >= 1.5%, reach <= 120 um, groups <= 50 um | passes: 2.23% in 122 groups, reach 119.8 um, no group over 50 um (T15: 10 groups up to 119.5 um) | same |
| Top IR and strap current | within the share | 0.414% at 1.25 x full load (0.331% at full load) against the top's 1.25%, worst segment Metal1 at 0.13 of its limit; 11.24 to 13.66 mA a tap (T15: 0.554%) | `scripts/check_ir_em.py`, `scripts/tap_currents.py` in `make signoff`, T22, b49fdd1 |
| TopMetal2 spacing (TM2.bR) | no pair | none among 79 merged shapes of the top's GDS | `scripts/check_tm2_spacing.py` in `make signoff`, T22, b49fdd1 |
| Channel between partitions | <= 40 um | 39.48 um | T14, 4359684 |
| Partition cells (plan 17,000) | 1.5 x 34,000 | 20,718 synthesized, 27,020 final (E12: 26,948) | E14, 83286ca |
| Top cells (plan 12,000) | 1.5 x 24,000 | 27,611 synthesized, 41,357 final (T20: 41,363) | T22, bf3221b |
| Partition mutants | 85% / 70% | passed (96.7% / 75.0%), the same on the mended RTL | E14 `--release`, 83286ca; function checks at 62f7ff3 |
| Partition coverage | 90% lines and branches | passed (100% / 100%: 449 lines, 187 branches on the mended RTL; E14: 445, 186) | function checks at 62f7ff3 |
| Block mutants | 85% / 70% | 28 of 30 (93.3%) / 18 of 20, the same on the mended RTL (M2: 25 of 30 / 16 of 20) | T22 `--release`, b49fdd1; function checks at 62f7ff3 |
| Block coverage | 90% lines and branches | 100% lines (1,021), 99.6% branches (528 of 530) on the mended RTL (T22: 1,017, 527 of 529) | function checks at 62f7ff3 |
| Idle power | <= 15% of full load | 12.78% of full-load standard-cell power, both final netlists with typical parasitics (T20: 12.80%; T15: 18.54%, with the stock trees) | `scripts/idle_power.sh` in `make signoff`, T22 with E14, b49fdd1 |

## Status

Closed: the specification, interface datasheet and review table; the reference
model; the RTL of both levels, frozen (below); both benches; the four-state
check; the MBIST fault test; scan chains of both levels with the shift
simulation passing on all 20; both levels built by make from committed files
to their final GDS, ECO stages included (E8 to E14, T16 to T22); the
sign-off of both levels from the release build, SIGNOFF PASS in make's runs
and in `signoff run --release` (partition E14, top T22), with every own
check of `make signoff` passing on them (flat timing, decap and spares, IR
and strap current, tap currents, TM2.bR, MBIST and scan on the final
netlists, four-state, idle power 12.78% of full load); the block mutants
(28 of 30); the hand-off views (`make handoff`, `doc/handoff.rst`) built
from E14 and T22, whose completeness check passes on both levels; release
1.0 (commit b49fdd1); CI.

Open (the first item is the `antenna_strict` row in `signoff/pending`; T25's record check is the row `nith_pol:record` there):

- Strict antenna deck (T22): 6 cells. Four partition hold delay cells on
  input ports, 47 to 65 um inside a copy's spine edge, read cumulative
  ratios over the 220 that the sign-off notes let stand: `u_part0`'s on
  `bist_cmd[17]` at 682.6 and on `bist_cmd[9]` at 235.3, `u_part3`'s on
  `op_data[48]` at 281.1 and `u_part2`'s on `bist_cmd[15]` at 267.0. At
  three of the four pins the top's route joins the pin's diode through
  Metal4 or Metal5, above the layer that the deck judges
  (`scripts/pin_net_layers.tcl`). From commit f9c2ac8 the partition's
  third ECO round puts a diode beside each gate on its input ports
  (`flow/common/port_diodes.tcl`). Tried on T22 with the partition copy
  replaced by that round's layout of E14 (run D1,
  `runs/d1_v1_port_diodes_view_derates.rst`), the deck found 20 markers at
  the two positions that read 201.1 before and none over 220. The row stays
  open until the deck has run on a build that carries the change.
- The partition's timing views left out its derates (`write_timing_model`
  ignores `set_timing_derate`; run H2): every input setup and hold arc was
  short by 5% of the partition's internal path and clock, at the slow
  corner up to 0.291 ns of setup (`rst_n`) and 0.198 ns of hold. From
  commit 74d0cef the views and the partition's hand-off Liberty carry the
  derates' share of each input check (`scripts/view_derates.tcl`, run V1:
  430 arcs, setup +0.036 to +0.288 ns and hold +0.116 to +0.206 ns at the
  slow corner on E14). The top's own hand-off Liberty keeps its input
  checks derate-free: its inputs are bounded by exceptions and a second
  clock, where the fold's measure does not hold.
- Flow code left as it built the release: the top's three ECO rounds and
  their final stages are written out rule by rule in
  `flow/nith_pol/backend.mk` (and the partition's in the Makefile) where one
  rule template would serve; the top's third-round section of
  `flow/nith_pol/config.mk` repeats the second round's settings; and two
  mends of the top's third round stand in files of their own, where they
  belong in `flow/common/eco_timing.tcl` (setting the cells that a failed
  antenna legalization left FIRM back to PLACED, `eco3_input.tcl`) and in
  a refill procedure that takes the round's name (`eco3_refill.tcl`). The
  partition's third-round hook (`flow/pol_part/eco_macro_pins.tcl`) also
  repeats the SRAM output buffering of `flow/common/eco_timing.tcl`,
  because that round's timing repair removes the buffers; the mend at the
  mechanism is to keep the repair from removing them, in
  `eco_timing.tcl`, for every round of both levels. Each changes a stage's
  inputs, so it waits for a build that can carry it.
- The RTL assertion in `rtl/bist_collar.sv` has no reset qualifier; the
  bench turns assertions off until the power-on reset is released (T20's
  gate-level run failed seed 1 inside the reset before that).
- The release build is not one make from one commit (above). The build
  of both levels in one make from one commit that was started after release
  1.0 (E15 and T23, at 74d0cef) was lost with its build folder before it
  ended. Build E16/T24 carried its changes and the zero-sweep mend
  (`runs/e16_t24_sweep_mend_build.rst`); E17/T25 is that build carried on
  in the same build folder from commit 15ce97c
  (`runs/e17_t25_core_box_build.rst`), and its state is given at the top
  of this file.

RTL freeze: the RTL was frozen at commit 8a5e9c4. The runs after it (R4,
E2 to E7, T3 to T15) called for no RTL change, and an RTL change names the
report, review finding or failing test that asks for it. Commit 62f7ff3
changed `rtl/pol_part_access.sv` for the partition bench's `sweep_aging`
and `sweep_writes` runs, which fail on the RTL before it. The outline that 52% utilization gives
each level is in the specification (7.3 Outline): partition 1459.20 x
974.28 um (1.422 mm2), block 3816.96 x 2008.56 um (7.667 mm2). The
block's outline grew by 4.80 um of spine width when the counter memories
were laid across the spine's ends (run T6).

## Documents

- `doc/specification.rst`: architecture, pipeline, floorplan, clocking, power and budgets
- `doc/interface.rst`: ports, packets, registers and ordering rules
- `doc/design_review.rst`: plan review findings and the tests that cover them
- `doc/integration.rst`: chip integration notes (outline, pins, supplies, clocks, budgets, test)
- `doc/handoff.rst`: the hand-off view sets that `make handoff` builds
- `runs/`: the table of runs and a record of each run that decided something

## Tools

The build uses the tools installed on the build machine: Yosys with its built-in slang
front end, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus
Verilog, KLayout, Python 3 and the IHP SG13G2 PDK (`$PDK_ROOT`). Sign-off is the
installed `signoff` command, configured in `signoff/`; only its SIGNOFF PASS counts
as signed off.

## Build and test

`make ci` is the test command, and `.ci/run` installs what it needs and calls it. It
runs the sign-off function checks of both levels (lock, design, bench,
coverage and mutants), the partition flow through global
placement and repair, the early sign-off of both levels, the floorplan check and the
four-state simulation. `make gds` takes the partition to GDS, `make eco` repairs the
routed partition in three rounds, with the clock wire of the first kept
after the second and taken back again after the third and every route
inside the abstract's box (`flow/pol_part/eco_core_wires.tcl`), and
streams the final GDS, `make signoff-pol_part` signs it off,
`make top-gds` takes the top to GDS, `make top-eco` repairs the routed top in three
rounds (flow/common/eco_timing.tcl, as for the partition; `make top-eco1` and
`make top-eco2` stop after the first and the second) and streams its final GDS,
and `make signoff-nith_pol` signs that off, after the partition's own run.
`make signoff` rebuilds both levels from RTL to their final GDS, ECOs
included, and runs both levels' sign-off and every own check below on the
final layouts and netlists; `make handoff` then writes the integrator's
view sets and checks them (`scripts/handoff/check_handoff.py`).
`scripts/clock_power.tcl` reports a level's clock tree power by free and
gated branch. The project's own checks, outside `signoff`: `tests/mbist/run.sh` (faulty-SRAM MBIST),
`tests/fourstate/run.sh` (four-state simulation), `make check-scan` (scan shift through
all 20 chains), `make check-floorplan`, `scripts/check_decap_spares.py`,
`scripts/check_ir_em.py`, `scripts/check_tm2_spacing.py`, `scripts/flat_timing.sh`,
`scripts/clock_slew.tcl`, `scripts/idle_power.sh` (with `scripts/slash_names.sh`),
`scripts/mbist_final.sh`, `scripts/check_scan_in_loads.py` (the premise of the
scan inputs' functional false path, on both final netlists),
`scripts/tap_currents.py` (the current through each supply tap),
`scripts/pin_net_layers.tcl` (the layers of a top net at a copy's pin),
`scripts/view_derate_gap.tcl` with `scripts/view_derate_summary.py` (the
partition views' input arcs against the partition's derated timing),
`scripts/view_derates.tcl` (folds the derates into the views' input checks,
and stops where a view is not the derate-free timing) and
`scripts/check_drc_in_macros.py` (kept for the case that sign-off's DRC checks
the kit's SRAM cells inside the partition copies, as on T18; since sign-off
takes the copies as black boxes, their SRAM cells are not in its checked GDS,
so `make signoff` no longer runs it, and on T20 it fails for want of them);
`tests/layout/run.sh`, `tests/power/names.sh`, `tests/power/tap_currents.sh` and
`tests/scan/scan_in_loads.sh` show the checks failing on bad inputs. The partition's final GDS takes its Activ fill
from `flow/common/activ_fill.py`, which `make eco` runs after streaming, and
`make top-gds` runs it on the top without reading the macros' shapes. Flat timing
reads netlists that `scripts/timing_netlist.tcl` writes from the final databases
with their antenna diodes, since the flow's netlists leave them out and the
extraction names their pins.
