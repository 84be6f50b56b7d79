# Nith-POL

Nith-POL is the per-flow traffic isolator of a 16-port GPON OLT. It judges every
frame descriptor from the GEM framer against the EWMA rate and share of its flow, its
subscriber and its port/class, and returns a pass or drop verdict to the queue manager
in descriptor order, at up to 120 M descriptors/s. It is built in IHP SG13G2 at
120 MHz as one top level, `nith_pol`, around four copies of the hardened partition
`pol_part`, with 18 SRAM macros.

![Routed partition](doc/images/pol_part_layout.png)

The partition's final layout, run E19 (GDS), with the four table macros
stacked against the west edge and the logic bands between them.

![Routed top](doc/images/nith_pol_final.png)

The top's final layout, run T28 (GDS), on the views of partition E19. The
four partitions lie beside the spine, the counter memories across the
spine's ends, and the TopMetal1 and TopMetal2 grid over the whole block.

Both pictures come from `flow/common/layout_picture.py`, with the
commands of the Makefile's picture rules, on the layouts that make built
from an empty build folder, E19 at commit f4b9a84 and T28 at 9d7bce4
(`runs/e19_t27_t28_sram_read_clock_build.rst`).

## Sign-off state

**Both levels give SIGNOFF PASS on main: partition E19 and top T28.**

- Top `nith_pol`, run T28: SIGNOFF PASS with 31 checks in `make -j3 -o
  signoff-pol_part signoff` in a clean checkout of commit 3133987
  (`runs/excerpts/nith_pol_t28_signoff.txt`): setup +0.087 ns at counter
  memory 0's read into `u_drop_counters`, hold +0.035 ns at the fast
  corner, `clk` port skew 0.424 ns (limit 0.5), DRC (main and density
  decks) and LVS clean, static drop 0.348%, 90.67 mW. The own checks of the
  same run passed on T28 with E19: the stricter antenna deck (no ratio over
  220, 28 markers from 200 to 220), the edge DRC (no marker in the four
  bands), TM2.bR, decap and spares, static drop and strap current, tap
  currents, the scan inputs' loads, scan shift on all 20 chains, and flat
  timing in every mode at both corners. MBIST on the final netlists passed (6,106 cycles, 18 of 18 macros). Idle power on the final netlists was still running when this commit was made, so it has no verdict here (13.22% on T25 with E17).
- Partition `pol_part`, run E19: SIGNOFF PASS with 30 checks, the kit's
  extra DRC rules included, in `make -j2 signoff` at commit f4b9a84
  (`runs/excerpts/pol_part_e19_signoff.txt`): setup +0.024 ns, hold
  +0.040 ns, clock port skew 0.498 ns (limit 0.5), 17.36 mW; its decap,
  spares and drop checks passed in that run. The commits after f4b9a84
  change only the top's flow and records, so the run at 3133987 took this
  sign-off as made (`-o signoff-pol_part`): the two levels were not signed
  off in one `make signoff` of one commit.
- Both levels were built by make from an empty build folder
  (`runs/e19_t27_t28_sram_read_clock_build.rst`). Release 1.1 (commit
  3ff64dd, E17 and T25) is the last release; main mends two faults of its
  GDS that sign-off does not judge (the kit's fill spacing at the copies'
  edges and one partition input over the stricter antenna deck).

## Targets

Each figure names its run (see `runs/index.rst`) and the commit at which
it was measured. E19 and T28 were built by make from an empty build
folder (`runs/e19_t27_t28_sram_read_clock_build.rst`). A row that names an
older run holds a figure that this build did not measure again.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Block throughput, strict rotation | >= 120 M/s | 120 M/s | block bench `saturation` in the top's sign-off, T28, 3133987 |
| Full load carried (108 M/s offered) | no growing backlog | 108.11 of 108.03 M/s | same |
| Partition latency | <= 11 cycles | 9 cycles | partition bench in the partition's sign-off, E19, f4b9a84 |
| MBIST run, RTL | < 50,000 cycles | 6,105 cycles, 18 of 18 macros pass | block bench in the top's sign-off, T28, 3133987 |
| MBIST run, final netlists | < 50,000 cycles | 6,106 cycles, 18 of 18 macros pass | `scripts/mbist_final.sh` in `make signoff`, T28 with E19, 3133987 |
| Partition routed setup, slow corner, sign-off | >= 0 ns | +0.024 ns, the aging sweep's `u_sweep/floor[0]` into the subscriber SRAM's `A_MEN` | E19, f4b9a84 |
| Partition routed hold, every corner, sign-off | >= 0 ns | met, +0.040 ns at the fast corner | E19, f4b9a84 |
| Partition clock port skew, sign-off | <= 0.5 ns | 0.498 ns, 2 ps inside the limit | E19, f4b9a84 |
| Partition power, sign-off workload | estimate | 17.36 mW | E19, f4b9a84 |
| Partition capacitance, slew, fanout and port buffers, sign-off | no violation | none; worst load 45.89 fF of 64 at an SRAM output | E19, f4b9a84 |
| Partition antenna, sign-off | ratio <= 200 | no net over | E19, f4b9a84 |
| Partition detailed route and opens | 0 violations, no open | 0 violations, 0 of 28,844 nets open | E19, f4b9a84 |
| Partition DRC | clean | clean on 862 rules of the kit, its extra rules included; the SRAM cells are the kit's black boxes | E19, f4b9a84 |
| Partition LVS | clean | clean | E19, f4b9a84 |
| Partition utilization, final | 52% +/- 3 | 50.5% as the plan defines it | `make check-floorplan` on E19's final layout, f4b9a84 |
| Partition spare groups | >= 1.5%, reach <= 120 um, groups <= 50 um | 2.64% in 70 groups, reach 117.1 um | `scripts/check_decap_spares.py` in `make signoff`, E19, f4b9a84 |
| Partition decap | >= 4% | 4.74% | same |
| Partition IR and strap current | within the shares | 0.082% at 1.25 x full load against 0.75%, worst share Metal1 0.11 of its limit | `scripts/check_ir_em.py` in `make signoff`, E19, f4b9a84 |
| Partition cells (plan 17,000) | 1.5 x 34,000 | 20,626 synthesized, 27,002 placed at the end | E19, f4b9a84 |
| Partition mutants | 85% / 70% | 96.7% (29 of 30) / 75.0% (15 of 20) | E19, f4b9a84 |
| Partition coverage | 90% lines and branches | 100% / 100% (449 lines, 187 branches) | E19, f4b9a84 |
| Partition placed setup, slow corner | >= -0.42 ns | -0.00 ns after placement repair | E19's build |
| Top placed setup, slow corner | >= -0.42 ns | -0.04 ns after placement repair | T28's build |
| Top routed setup, slow corner, sign-off | >= 0 ns | +0.087 ns in func and mbist, counter memory 0's read into `u_drop_counters` | T28 in `make signoff`, 3133987 |
| Top routed hold, every corner, sign-off | >= 0 ns | met, +0.035 ns at the fast corner (the zero sweep's address into counter memory 0's `B_ADDR`) | same |
| Top fanout, slew, capacitance, port buffers, sign-off | no violation | none; `clk` port skew 0.424 ns (limit 0.5), clock-pin slew 121.3 ps (limit 150) | same |
| Top antenna, sign-off | ratio <= 200 | no net over (T27: `u_distributor/net2141` at 357.0, before the stage's diode repair) | same |
| Stricter antenna deck, top GDS with the partitions' and SRAMs' metal | no ratio over 220 | none over 220, 28 markers from 200 to 220 at 6 places | `make check-antenna-strict` in `make signoff`, T28, 3133987 |
| Kit main and maximal decks, bands at the copies' edges | no marker | none in the four bands, 15 um inside to 10 um outside each copy | `make check-edge-drc` in `make signoff`, T28, 3133987 |
| Top DRC, main and density rules | clean | clean; a design of over 10,000 cells leaves the extra rules out | T28 in `make signoff`, 3133987 |
| Top LVS | clean | clean, the partition taken from its own passing run | same |
| Top IR and strap current | within the share | 0.436% at 1.25 x full load (0.348% at full load) against the top's 1.25%, worst share Metal1 0.17 of its limit; 11.36 to 13.77 mA a tap | `scripts/check_ir_em.py`, `scripts/tap_currents.py` in `make signoff`, T28, 3133987 |
| Top power, sign-off workload | estimate | 90.67 mW, 72.80 mW of it in the macros | T28 in `make signoff`, 3133987 |
| Top after clock tree | >= 0 ns | -0.017 ns, 1 endpoint (placement parasitics) | T28's build, f4b9a84 |
| Top at global route | >= 0 ns | setup -0.657 ns, hold -0.303 ns, before the ECO rounds | same |
| Top global route overflow | 0 | 0 | same |
| Top detailed route | 0 violations | 0 after the route stage and after each ECO round | same |
| Top cells (plan 12,000) | 1.5 x 24,000 | 27,611 synthesized, 41,473 placed at the end | T28, 3133987 |
| Block mutants | 85% / 70% | 93.3% (28 of 30) / 90.0% (18 of 20) | T28 in `make signoff`, 3133987 |
| Block coverage | 90% lines and branches | 100% lines (1,021), 99.6% branches (528 of 530) | same |
| Top decap and spare groups | >= 4%; >= 1.5%, reach <= 120 um, groups <= 50 um | decap 4.59%; spares 2.23% in 122 groups, reach 117.5 um | `scripts/check_decap_spares.py` in `make signoff`, T28, 3133987 |
| TopMetal2 spacing (TM2.bR) | no pair | none among 79 merged shapes of the top's GDS | `scripts/check_tm2_spacing.py` in `make signoff`, T28, 3133987 |
| Flat timing, both final netlists | >= 0 ns | passes in every mode at both corners with sign-off's port reference registers: slow setup +0.024 ns (func, mbist; a partition path), scan +2.240 ns, hold 0.063 ns; fast hold 0.035 ns | `scripts/flat_timing.sh` in `make signoff`, T28 with E19, 3133987 |
| Scan shift, 20 chains | every chain end to end | SCAN PASS on the final netlists | `make check-scan` in `make signoff`, T28 with E19, 3133987 |
| Idle power | <= 15% of full load | no verdict on T28: the step was still running when this was committed; 13.22% on T25 with E17 | `scripts/idle_power.sh` in `make signoff`, T25 with E17, 3ff64dd |
| Channel between partitions | <= 40 um | 39.48 um (the floorplan is unchanged since) | T14, 4359684 |

## Status

Closed: the specification, interface datasheet and review table; the
reference model; the RTL of both levels, frozen (below); both benches; the
four-state check; the MBIST fault test; scan chains of both levels with
the shift simulation; both levels built by make from committed files to
their final GDS from an empty build folder, ECO stages included (E19,
T28); the sign-off of partition E19 and top T28, SIGNOFF PASS at both
levels, with every own check of `make signoff` but idle power passing on
them (above);
release 1.1; CI.

Open, each with its figure:

- SRAM read clocks: the last ECO stage measures the capture registers with
  their late arrival, while setup takes their early arrival, so it moved
  counter memory 0's port A by one latency stage where its lag asked for
  more. That read is still the top's worst setup path, +0.087 ns (T28).
  The worst hold is +0.035 ns at the fast corner, the zero sweep's address
  into counter memory 0's port B (T28).
- Antenna diodes: 76 of the partition's 110 port diodes stand over 5 um
  from their gate and 369 of the top's 460 pin diodes over 10 um from the
  pin, since the rows there are full (E19, T28). The layers that join each diode
  were not traced, so a new route can move a fault to another net; the
  stricter deck runs on every `make signoff`.
- The edge check covers the bands around the copies, not the die margin
  along the spine, where only sign-off's main and density decks run.
- The hand-off views (`make handoff`, `doc/handoff.rst`) were built from
  T25 and E17 (release 1.1), not from E19 and T28, and no release has
  been made of T28.
- Idle power on T28 with E19 has no verdict yet: `make signoff`'s last
  step was still running when this was committed.
- The two levels were signed off in two `make signoff` runs, E19 at
  commit f4b9a84 and T28 at 3133987 with E19's sign-off taken as made,
  not in one run of one commit.
- The top's own hand-off Liberty keeps its input checks derate-free: its
  inputs are bounded by exceptions and a second clock, where the fold of
  the partition's views (`scripts/view_derates.tcl`) does not hold.
- Flow code: the top's three ECO rounds and their final stages are written
  out rule by rule in `flow/nith_pol/backend.mk` (and the partition's in
  the Makefile) where one rule template would serve; the top's third-round
  section of `flow/nith_pol/config.mk` repeats the second round's
  settings; two mends of the top's third round stand in files of their
  own (`eco3_input.tcl`, `eco3_refill.tcl`) where they belong in
  `flow/common/eco_timing.tcl` and a refill procedure; and the partition's
  third-round hook (`flow/pol_part/eco_macro_pins.tcl`) repeats the SRAM
  output buffering of `flow/common/eco_timing.tcl`, because that round's
  timing repair removes the buffers. Each changes a stage's inputs, so it
  waits for a build that can carry it.
- The RTL assertion in `rtl/bist_collar.sv` has no reset qualifier; the
  bench turns assertions off until the power-on reset is released.
- Thin margins: the partition's clock port skew is 0.498 ns against 0.5,
  and its setup +0.024 ns (E19).

RTL freeze: the RTL was frozen at commit 8a5e9c4, and an RTL change names
the report, review finding or failing test that asks for it. Commit
62f7ff3 changed `rtl/pol_part_access.sv` for the partition bench's
`sweep_aging` and `sweep_writes` runs, which fail on the RTL before it.
The outline that 52% utilization gives each level is in the specification
(7.3 Outline): partition 1459.20 x 974.28 um (1.422 mm2), block 3816.96 x
2008.56 um (7.667 mm2).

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
rounds (flow/common/eco_timing.tcl, as for the partition; `make top-eco1`,
`make top-eco2` and `make top-eco3` stop after each) and a last stage
that moves each SRAM port's clock towards the registers that capture its
read data (flow/nith_pol/sram_clocks.tcl) and sizes up slow stages
(flow/nith_pol/eco_size.tcl), and streams its final GDS,
and `make signoff-nith_pol` signs that off, after the partition's own run.
`make signoff` rebuilds both levels from RTL to their final GDS, ECOs
included, and runs both levels' sign-off and every own check below on the
final layouts and netlists; `make handoff` then writes the integrator's
view sets and checks them (`scripts/handoff/check_handoff.py`).
`scripts/clock_power.tcl` reports a level's clock tree power by free and
gated branch. The project's own checks, outside `signoff`: `tests/mbist/run.sh` (faulty-SRAM MBIST),
`tests/fourstate/run.sh` (four-state simulation), `make check-scan` (scan shift through
all 20 chains), `make check-floorplan`, `scripts/check_decap_spares.py`,
`scripts/check_ir_em.py`, `scripts/check_tm2_spacing.py`, `scripts/check_antenna_strict.sh`
(the stricter antenna deck on the top's GDS), `scripts/check_edge_drc.py` (the kit's main
and maximal decks on the copies' edge bands), `scripts/flat_timing.sh`,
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
