# Nith-POL

Nith-POL is the per-flow traffic isolator of a 16-port GPON OLT. It judges every
frame descriptor from the GEM framer against the EWMA rate and share of its flow, its
subscriber and its port/class, and returns a pass or drop verdict to the queue manager
in descriptor order, at up to 120 M descriptors/s. It is built in IHP SG13G2 at
120 MHz as one top level, `nith_pol`, around four copies of the hardened partition
`pol_part`, with 18 SRAM macros.

![Routed partition](doc/images/pol_part_layout.png)

The picture is the partition's final layout after the ECO of run E7 (GDS),
with the four table macros stacked against the west edge and the logic bands
between them.

![Routed top](doc/images/nith_pol_final.png)

The top's final layout after its timing ECO, run T15 (GDS): the four
partitions beside the spine, the counter memories across the spine's ends,
and the TopMetal1 and TopMetal2 grid over the whole block.

**The design is not signed off.** Both levels are routed to GDS with fill.
The partition's sign-off is OPEN with 27 checks passed and two open (setup
slack and the TopMetal2 density that a partition cannot meet, run E7).

The top's last complete sign-off run is on T14, the layout before the
timing ECO (`runs/t14_t15_top_signoff_eco.rst`): every check ran, with the
extra DRC rules left out as a release of a design over 10,000 cells leaves
them out. It fails on setup (-1.689 ns) and hold (-0.285 ns), on the fanout
of two hold buffers and seven unbuffered scan ports, on DRC (the top's metal
fill reached inside the partition copies and broke the fill rules at their
outlines, and the kit's SRAM cells inside the partitions carry off-grid
Metal1 pin shapes, which the partition's own run takes as black boxes), on
LVS (the partition is taken as clean only from a clean partition run, which
TM2.c prevents) and on block mutants (25 of 30).

Run T15 is the top's timing ECO on T14's routed layout (`make top-eco`). Its
sign-off run left out DRC, LVS and the RTL-only benches for want of time in
this pass; what it ran is in the table below. The ECO met hold and the
electrical limits and took setup from -1.689 to the figure below; it broke
the antenna rule on four nets that its diodes could not mend, and its room
for new cells came from decap cells, which fell to 3.55%, under the 4%
target. The top's fill now stays off the partition copies
(`flow/common/fill_clear.tcl`).

## Targets

Each figure names its run (see `runs/index.rst`) and the commit it was measured on.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Block throughput, strict rotation | >= 120 M/s | 120 M/s | block bench `saturation`, 8a5e9c4; sign-off of the top, 5b740d7 |
| Full load carried (108 M/s offered) | no growing backlog | 108.11 of 108.03 M/s | same |
| Partition latency | <= 11 cycles | 9 cycles | partition bench, E7, 7b60942 |
| MBIST run, RTL | < 50,000 cycles | 6,105 cycles, 18 of 18 macros pass | sign-off of the top, 5b740d7 |
| MBIST run, final netlists | < 50,000 cycles | 6,106 cycles, 18 of 18 pass (top and partition final netlists) | `scripts/mbist_final.sh`, T15, 9e41661 (T14 the same) |
| Partition routed setup, slow corner, sign-off | >= 0 ns | -0.200 ns, 5 endpoints, `verd_ready` to the output queue's clock-gate enable (E4: -0.420 ns) | E7, 7b60942 |
| Partition routed hold, every corner, sign-off | >= 0 ns | met (0.063 ns) | E7, 7b60942 |
| Partition capacitance and slew, sign-off | no violation | none (35 and 10 in E1) | E7, 7b60942 |
| Partition antenna, sign-off | ratio <= 200 | passes (E4: 2 nets at 238.3 and 247.5) | E7, 7b60942 |
| Partition detailed route | 0 violations | 0 | E7, 7b60942 |
| Partition DRC | clean | only TM2.c (no TopMetal2 in a partition, pending) | E7, 7b60942 |
| Partition Activ / Metal1-5 density | >= 35% | 35.63% Activ with fill; every Mn.j and MnFil.h rule passes | E7, 7b60942 |
| Partition utilization, final | 52% +/- 3 | 53.3% as the plan defines it | `make check-floorplan` on the final layout, E7, 7b60942 |
| Partition spare groups | >= 1.5%, reach <= 120 um | 2.51% in 70 groups, 116.6 um | `scripts/check_decap_spares.py`, E7, 7b60942 |
| Partition decap | >= 4% | 4.83% | same |
| Partition IR and strap current | within the shares | 0.101% at 1.25 x full load against 0.75%, worst strap 0.19 of its limit | `scripts/check_ir_em.py`, E7, 7b60942 |
| Scan shift, 20 chains | every chain end to end | SCAN PASS on the final netlists (partition E7, top T15; 2,478 flops on the longest chain) | `make check-scan`, T15, 9e41661 |
| Partition placed setup, slow corner | >= -0.42 ns | -0.154 ns | R3/R4 placement, 8a5e9c4 |
| Top placed setup, slow corner | >= -0.42 ns | -0.384 ns (worst a scan input) | T5 placement |
| Top after clock tree | >= 0 ns | -2.845 ns (T5: -5.085 ns) | T14, 4359684 |
| Top at global route | >= 0 ns | setup -2.520 ns, hold -0.242 ns | T14, 4359684 |
| Top global route overflow | 0 | 0 (T5: 224,094) | T14, 4359684 |
| Top detailed route | 0 violations | 0, in 8 iterations (T10 on the platform's tracks: 6,688 after 5) | T14, 4359684 |
| Top routed setup, slow corner, sign-off | >= 0 ns | -0.098 ns, 31 endpoints, worst `u_west_port` into a distributor queue (T14: -1.689 ns, 666 endpoints) | T15, 9e41661 |
| Top routed hold, every corner, sign-off | >= 0 ns | met, worst +0.023 ns (T14: -0.285 ns slow, -0.158 ns fast) | T15, 9e41661 |
| Top fanout, slew, capacitance, port buffers, sign-off | no violation | none (T14: two hold buffers at fanout 12 and 9, seven scan ports unbuffered) | T15, 9e41661 |
| Top antenna, sign-off | ratio <= 200 | 4 nets over, 209.3 to 551.4 (T14 passed) | T15, 9e41661 |
| Top DRC, main rules | clean | T14: 24,688 markers: 8,304 of the fill rules at the partition outlines (fill now kept off them), 16,384 off-grid pin markers inside the kit's SRAM cells in the partitions (pending, tool); T15 not run | T14, 9e41661 |
| Top LVS | clean | T14: not judged, the partition has no clean run of its own (TM2.c); T15 not run | T14, 9e41661 |
| Flat timing, both final netlists | >= 0 ns | setup -0.401 ns slow (func, mbist), hold 0.094 ns slow, fast hold -0.012 ns into a counter memory input (T14: -1.887 ns, -0.355 ns) | `scripts/flat_timing.sh`, T15, 9e41661 |
| Top decap | >= 4% | 3.55%, after the ECO removed 1,111 decap cells to make room (T14: 5.00%) | `scripts/check_decap_spares.py`, T15, 9e41661 |
| Top spare groups | >= 1.5%, reach <= 120 um, groups <= 50 um | 2.10% in 122 groups, reach 119.9 um; 10 groups over 50 um (up to 119.5 um) | same |
| Top IR and strap current | within the share | 0.554% at 1.25 x full load (0.443% at full load) against the top's 1.0%, worst strap 0.24 of its limit | `scripts/check_ir_em.py`, T15, 9e41661 |
| TopMetal2 spacing (TM2.bR) | no pair | none among 79 merged shapes of the top's GDS | `scripts/check_tm2_spacing.py`, T15, 9e41661 |
| Channel between partitions | <= 40 um | 39.48 um | T14, 4359684 |
| Partition cells (plan 17,000) | 1.5 x 34,000 | 20,718 synthesized, 26,966 final | E7, 7b60942 |
| Top cells (plan 12,000) | 1.5 x 24,000 | 27,611 synthesized, 40,937 final (T14: 40,491) | T15, 9e41661 |
| Partition mutants | 85% / 70% | passed | E7, 7b60942 |
| Partition coverage | 90% lines and branches | passed | E7, 7b60942 |
| Block mutants | 85% / 70% | 25 of 30 (83.3%) / 16 of 20 | sign-off of the top, 5b740d7 |
| Block coverage | 90% lines and branches | passed | sign-off of the top, 5b740d7 |
| Idle power | <= 15% of full load | 18.54% (15.61 of 84.18 mW of standard-cell power, both final netlists, typical parasitics; T14: 18.53%, the clock tree 81% of it). Before the tree: 13.51% | `scripts/idle_power.sh`, T15, 9e41661 |

## Status

Closed: the specification, interface datasheet and review table; the reference
model; the RTL of both levels, frozen (below); both benches; the four-state
check; the MBIST fault test; scan chains of both levels with the shift
simulation passing on all 20; the partition from RTL to GDS with an ECO stage
that keeps the routing of the nets it leaves alone, and density and Activ
fill; the top from RTL to GDS with metal and Activ fill (run T14) and its timing
ECO to GDS (run T15); CI.

Open, each listed in `signoff/pending` with its figure:

- Partition setup: 5 endpoints fail by up to 0.200 ns at the slow corner,
  the worst from `verd_ready` at its input budget into the output queue's
  clock-gate enable (run E7). The ECO now keeps the routing of every net
  that its repair leaves alone, which took the miss from -0.420 ns (E4) to
  -0.200 ns; the repair reached +0.063 ns on its estimate.
- Partition DRC: only TM2.c, the global TopMetal2 density, which a
  partition without TopMetal2 cannot meet (a locked limit that misstates
  the requirements, listed as such).
- Top timing (run T15, the ECO): setup -0.098 ns at the slow corner over
  31 endpoints, worst from the west port into a distributor queue; hold
  met. Flat timing of both final netlists: setup -0.401 ns, fast hold
  -0.012 ns into a counter memory input.
- Top antenna (T15): four nets over the ratio of 200 (up to 551.4) that
  the ECO lengthened and whose diodes it could not make count.
- Top DRC (T14): the fill rules at the partition outlines, from top fill
  inside the copies (now kept off them; T15's DRC has not run), and
  off-grid pin shapes inside the kit's SRAM cells in the partitions, which
  the partition's own run takes as black boxes (a 'tool:' row, with
  `scripts/check_drc_in_macros.py` standing in: every marker lies inside
  one of the 16 macros).
- Top LVS (T14): not judged, since the partition has no clean run of its
  own (TM2.c); a netlist of the partition from `scripts/write_cdl.tcl` was
  tried in its place and failed on the kit's SRAM netlists.
- Top decap (T15): 3.55% against 4%, after the ECO removed 1,111 decap
  cells to place its buffers in the channels, whose rows the flow had
  filled with decap.
- Top spare groups: ten of 122 groups span more than 50 um after the
  clock tree's legalization moved their cells.
- Idle power (T15): 18.54% of full load on the final netlists. In T14 the
  clock tree took 81% of the idle power, with 398 sg13g2_buf_16 delay
  buffers that the tree builder put in for latency balancing.
- Strict antenna deck (T15): 13 gates over the ratio of 200, up to 816.7,
  five of them inside partition copies, not yet traced.
- Block mutants 25 of 30 against the bar of 26; the survivors are explained
  in `signoff/pending`.

RTL freeze: the RTL is frozen at commit 8a5e9c4, the last commit that
changed `rtl/`. The runs since (R4, E2 to E7, T3 to T15) called for no RTL
change; from here on an RTL change names the report, review finding
or failing test that asks for it. The outline that 52% utilization gives
each level is in the specification (7.3 Outline): partition 1459.20 x
974.28 um (1.422 mm2), block 3816.96 x 2008.56 um (7.667 mm2). The
block's outline grew by 4.80 um of spine width when the counter memories
were laid across the spine's ends (run T6).

## Documents

- `doc/specification.rst`: architecture, pipeline, floorplan, clocking, power and budgets
- `doc/interface.rst`: ports, packets, registers and ordering rules
- `doc/design_review.rst`: plan review findings and the tests that cover them
- `runs/`: the table of runs and a record of each run that decided something

## Tools

The build uses the tools installed on the build machine: Yosys with its built-in slang
front end, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus
Verilog, KLayout, Python 3 and the IHP SG13G2 PDK (`$PDK_ROOT`). Sign-off is the
installed `signoff` command, configured in `signoff/`; only its SIGNOFF PASS counts
as signed off.

## Build and test

`make ci` is the test command, and `.ci/run` installs what it needs and calls it. It
runs the sign-off function checks of both levels, the partition flow through global
placement and repair, the early sign-off of both levels, the floorplan check and the
four-state simulation. `make gds` takes the partition to GDS, `make eco` repairs the
routed partition and streams the final GDS, `make signoff-pol_part` signs it off,
`make top-gds` takes the top to GDS, `make top-eco` repairs the routed top
(flow/common/eco_timing.tcl, as for the partition) and streams its final GDS,
and `make signoff-nith_pol` signs that off.
`make signoff` runs both levels' sign-off and every own check below on the final
layouts and netlists. The project's own checks, outside `signoff`: `tests/mbist/run.sh` (faulty-SRAM MBIST),
`tests/fourstate/run.sh` (four-state simulation), `make check-scan` (scan shift through
all 20 chains), `make check-floorplan`, `scripts/check_decap_spares.py`,
`scripts/check_ir_em.py`, `scripts/check_tm2_spacing.py`, `scripts/flat_timing.sh`,
`scripts/clock_slew.tcl`, `scripts/idle_power.sh` (with `scripts/slash_names.sh`),
`scripts/mbist_final.sh` and `scripts/check_drc_in_macros.py` (which stands in
for sign-off's DRC inside the kit's SRAM cells of the partition copies); `tests/layout/run.sh` and `tests/power/names.sh` show
the checks failing on bad inputs. The partition's final GDS takes its Activ fill
from `flow/common/activ_fill.py`, which `make eco` runs after streaming, and
`make top-gds` runs it on the top without reading the macros' shapes. Flat timing
reads netlists that `scripts/timing_netlist.tcl` writes from the final databases
with their antenna diodes, since the flow's netlists leave them out and the
extraction names their pins.
