# Bigeye-REC

Bigeye-REC is the redundancy-elimination compressor on the backhaul egress of
the aggregation router. Packets arrive on a 256-bit AXI4-Stream, are steered by
flow hash to one of four identical lane partitions (`rec_lane`), and leave in
arrival order on a second 256-bit AXI4-Stream, with repeated byte runs replaced
by references into a 64 KB history that the far end mirrors. The top level
(`rec_top`) holds the history in eight 256x256 SRAMs behind a four-lane
crossbar, the ingress, the egress, the CRC-32 segment stamps and the AXI4-Lite
registers. The design targets ASAP7 at 1.06 GHz (943 ps) at the SS corner.

![routed lane partition](runs/lane_route.png)

The picture is the lane after its second ECO (`8_eco2.odb`): staging SRAMs
on the west side, output SRAMs on the east side, the two index SRAMs in the
upper middle, and every port on the south edge, which faces the history in
the top. The routed top of run top_15 is in `runs/top_route.png`
(cells only), and the places of its detailed-route violations in
`runs/top_15_violations.png`.

## Status

The design is **not signed off**: the lane is, the top is not. Both levels
are synthesized at full size, placed, given their clock trees and routed to
GDS, and each level has had a full sign-off run.

The lane is **signed off** (SIGNOFF PASS, lane sign-off run 03,
`runs/signoff_lane_03.rst`, 27 checks pass). It was routed, repaired by a
scripted ECO on the routed database (`make lane-eco`, `runs/lane_eco.rst`),
and then by a second one that splits slow loads and clock leaves, routes every
signal net again and swaps cells with setup slack to a higher threshold
(`make lane-eco2`, `runs/lane_eco2.rst`). Its margins are small: SS setup
+5.7 ps, FF hold +3.2 ps.

The top's detailed route does not converge on the current floorplan. The
route stage stops after three passes with 87,241 violations, 87% of them in
the two 12 um strips between the lanes and the bank row, and goes on to fill,
GDS and views (run top_15, `runs/top_15.rst`). The top's second full sign-off
run on that route, with the final lane (`runs/signoff_top_02.rst`), ends
SIGNOFF OPEN: 21 checks pass, among them design, equivalence, structure,
crossings, placement, grid, power, bench, gatesim and mutants, and routing,
LVS (481 shorts), DRC, slack (setup -366.3 ps at SS, hold -110.0 ps at FF),
electrical, clocks and IR (7.28% at a history bank) fail, each on the pending
list with its figure. The first run (`runs/signoff_top_01.rst`) found the
structure, gatesim and mutant failures that are fixed since. A trial at a
lower placement density (`runs/top_16_density.rst`) overflowed the global
route and was stopped.

CI (`make -j4 ci`) passed from a clean clone at commit bfc7c2a in 17 min 13 s
(and before at 409b45f, 2ac6ecd, ba70ee0, 28586a4 and 6259fa3). At 6689072 it
failed its coverage step, because the assertion arming had moved two excluded
lines; the exclusions follow them since 32cd43c. The table gives each target against the figure
measured so far, with the run that made it; runs are recorded in `runs/` and
listed in `runs/runs.csv`. Each run's record names the commit or the run it
started from.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, lane, placed SS func | 943 ps, slack >= -47 ps at placement | +68.7 ps | lane_13 (commit a1e6d93) | met at placement |
| lane detailed route | clean on M1 to M6 | 0 violations, filled, GDS written, after the second ECO's full reroute | lane ECO 2 (commit 1af5d67) | met |
| lane, extracted, sign-off | setup and hold met in both modes at SS, TT and FF | SS setup +5.7 ps, FF hold +3.2 ps | lane sign-off run 03 | met |
| lane electrical (sign-off) | slew, capacitance and fanout within limits, a buffer at each port | worst slew 313.1 ps at FF against 320 ps; ports buffered | lane sign-off run 03 (slew from the unrecorded run in `runs/lane_eco2.rst`) | met |
| clock pin slew at TT (lane sign-off) | <= 60 ps | 48.9 ps at register clock pins; the own check, which reads every clock network pin, 85.2 ps at an SRAM clock repeater input | lane sign-off run 03; `make impl-clock-lane` on `8_eco2.odb` | met in sign-off, own check open |
| lane gate-level runs | bench passes on the synthesized and final netlists | 24 of 24 | lane sign-off run 03 | met |
| lane DRC, LVS, equivalence, routing | clean | all pass | lane sign-off run 03 | met |
| lane static IR at full load (sign-off) | <= 0.5% | VDD 0.409%, VSS 0.451% at 23.57 mW | lane sign-off run 03 | met |
| lane clock insertion and skew (own check, extracted) | <= 595 ps, <= 100 ps | SS 371.7 ps, 55.9 ps; FF 225.3 ps, 38.0 ps | `make impl-clock-lane` on `8_eco2.odb` | met |
| lane port-register skew (sign-off) | within 5% of the period of the mean | 27.5 ps at SS against 47.15 ps | lane sign-off run 03 | met |
| core clock, top, placed SS func | 943 ps, slack >= -47 ps at placement, with scan flops | -1.9 ps with 8,777 scan flops | top_14 | met at placement |
| top global route at placement | no overflow | 57 gcells over capacity, worst 112%, over the middle bank pair | top_14 | open |
| insertion on clk, top counted flat | <= 595 ps | 876.8 ps at SS at lane 0's registers, 637.0 ps at FF, skew 178.1 ps (660.8 ps mean at the top's registers before routing, run top_14) | `make impl-clock-top` on run top_15's route (87,241 violations) | open, in `signoff/pending` |
| skew over the top's registers | <= 100 ps | 166.8 ps at SS (698.7 to 865.5 ps) after routing; 58.5 ps with estimated parasitics at the tree stage | `make top-report` on run top_15; top_14 clock tree | open |
| top hold buffers | as few as the tree allows | 2,433 (FF hold -80.9 to +4.4 ps) | top_14 | |
| top routing | clean on M1 to M7 | 87,241 violations after three detailed-route passes, 87% in the strips; global route 890 gcells over capacity | top_15 (`runs/top_15.rst`) | open, in `signoff/pending` |
| top, extracted, sign-off | setup and hold met in both modes at SS, TT and FF | setup -366.3 ps at SS (1,127 endpoints), hold -110.0 ps at FF (783 endpoints), on the unfinished route | top sign-off run 02 (configuration of commit 1af5d67) | open, in `signoff/pending` |
| top DRC, LVS, routing (sign-off) | clean | DRC 3 of 20 rule groups pass, LVS 481 shorts, routing 4 of 42 items | top sign-off runs 01 and 02 | open, in `signoff/pending` |
| top static IR at full load (sign-off) | <= 1.9% | VDD 7.28%, VSS 6.35% at a history bank, 159.08 mW | top sign-off run 02 | open, in `signoff/pending` |
| top function, structure and equivalence (sign-off) | pass | design, bench, equiv, structure, crossings, gatesim 24 of 24, mutants 2 of 2 | top sign-off run 02 | met |
| ingress rate, incompressible | >= 258 Gb/s | 265.4 Gb/s | bench `+test=literal` at commit 7378b4c | met in RTL simulation |
| lane outline | 1.6:1, 54% starting utilization | 190.5 x 119.1 um, 53.4% placed | lane_13 | met |
| top outline, channels and strips | channels at most 12 um | 417.0 x 350.5 um, 12 um | top_11 | met |
| lane cells | about 24,000 (planned size 48,000, synthesized netlist at most 1.5 times that) | 44,074 synthesized | lane_13 | 84% over the estimate, under the limit |
| top cells of its own | about 16,000 (planned size 32,000, synthesized netlist at most 1.5 times that) | 33,036 synthesized | synthesis at commit 7378b4c | twice the estimate, under the limit |
| flops behind clock gates | >= 90% | lane 93.69%, top 91.40%, all 93.28% of 49,509 | `make impl-gating` on `8_eco2.odb` and run top_15's route | met |
| SLVT share of cells | <= 32% | lane 3.2%, top 25.4%, all 7.2% of 247,722 cells | `make impl-vt` on `8_eco2.odb` and run top_15's route | met |
| SRAM clock lead at FF | >= 60 ps | lane 17 to 64 ps; top banks 71 to 88 ps (run 13) | lane_13, top_13 | open on the lane, in `signoff/pending` |
| idle and one-lane power | <= 15% and <= 40% of full load | 21.7% and 43.5% (11.323 and 22.651 of 52.094 mW) with the routed top of run top_15; 9.3% and 35.1% with the synthesized top | `make power-final` (the netlists of `7_route.odb` and `8_eco2.odb`) | open, in `signoff/pending` |
| SRAM enables in idle cycles | none | none in the idle, one-lane and workload runs | `make power-final` (the netlists of `7_route.odb` and `8_eco2.odb`) | met |
| static IR drop (own check) | 1.9% top, 0.5% lane | top 5.09% on VDD and 5.22% on VSS at the history banks, fed at the bumps; lane 0.80% | `make impl-ir` on run top_15's route and `8_eco2.odb` | open, in `signoff/pending` |
| flat timing with the lane netlists (own check) | setup and hold met in both modes at SS and FF | func SS setup -666.0 ps, func FF hold -92.9 ps, shift FF hold -40.6 ps; shift setup met | `make impl-flat-timing` on run top_15's route and `8_eco2.odb` | open, in `signoff/pending` |
| scan chains | flush without mismatch | lane: 4 chains, 10,183 flops; top: its 4 chains and the lanes' 16, no mismatch | `make scan-flush-lane`, `make scan-flush-top` on `8_eco2.odb` and run top_15's route | met |
| control outputs after reset | none unknown | lane: 8, top: 11 control outputs, none unknown over 400 cycles | `make fourstate-lane`, `make fourstate-top` on `8_eco2.odb` and run top_15's route | met |
| coverage | >= 90% of lines and branches | 100% and 100% on both levels, two argued exclusions | `make coverage` in CI at commit bfc7c2a | met, in CI |

Every timing figure that passes through an SRAM rests on the kit's typical
SRAM view and is an estimate.

Known weaknesses:

- The project's own lane final report (`make lane-report`) differs from
  sign-off's slack (SS setup 94.8 ps against +5.7 ps on `8_eco2`) and is not
  used for any figure here. Its cause was not looked into.
- The lane's margins are thin: SS setup +5.7 ps, FF hold +3.2 ps, and 6.9 ps
  of slew on one pin (`runs/lane_eco2.rst`).
- The 12 nets that the second lane ECO added were renamed in its databases
  after the route, because their first names broke the SPEF annotation. The
  corrected script, run again from `8_eco.odb`, gives the same globally
  routed database (`runs/lane_eco2.rst`).
- The top's route stage repairs setup at global route but, by default, not
  slew and capacitance, so long nets such as `u_regs/cfg_anchor_mask[1]`
  (one INVx4 to all four lanes, 152 fF) stay unbuffered.
- The top's global route does not predict its detailed route (890 gcells over
  capacity, against 87,241 violations in the strips). A floorplan change for
  the top has to be judged at the first detailed-route pass.
- The top's tree balances its register groups with 1,864 delay buffers above
  the clock gates. They run in idle and take 5.3 mW of the idle run's power
  (run top_15).
- Five mutants survive the top's mutant check (listed in `runs/top_15.rst`)
  and have no better test yet.
- `make signoff` has not been run end to end from a clean checkout. Its
  stages were run one at a time through make.

The cell counts are far above the plan's estimates with `LANE_BYTES` at 8.
Setting it to 6 or 7 would cut the lane's examining logic but give 203 or
237 Gb/s, below the specification's 258 Gb/s, so it stays at 8. The lane's
size comes mostly from verification (two byte aligners and the candidate
queue, about 12,800 cells) and packing (about 11,500 cells); the top's from
the egress FIFO and order table and the crossbar's response registers.

Sign-off's function checks pass on both levels with mutants in CI at commits bfc7c2a,
6259fa3 and 28586a4: the bench on RTL (15 of 15 items each), mutants 90% and 90% of the
control set on `rec_top`, 86.7% and 90% on `rec_lane`, against bars of 85%
and 70%.

## RTL freeze

The RTL is frozen at commit 7378b4c. Every RTL change of the last round came
from a report or a failing check: the packet-end resets from the four-state
run, the ingress queue and wake tail from the top's placed paths, and the
captured lane reports from the gated-share check. After the freeze, an RTL
change needs a reason from a report, a review or a failing test, named in its
commit. Since the freeze, only assertions have changed (commits after
7378b4c on `rec_clocks`, `rec_egress`, `rec_history`, `rec_ingress` and
`rec_xbar`), for the failing gate-level runs of lane sign-off run 01, and
in the lane's modules (commit 040bf56), for the failing gate-level runs of top
sign-off run 01; synthesis ignores assertions, so nothing reads the registers
that arm them and the netlists do not change.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS on both levels is signed off. It also needs Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, GNU make,
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and, for
`make model` only, the Debian package `rumur`.

## Running

| command | what it does |
|---|---|
| `make -j4 ci` | the test command of CI: sign-off's lock, design, bench and mutant checks on both levels, coverage, the lane through placement with its gate, floorplan check and early sign-off, and the top's early sign-off on its netlist |
| `make bench` | the twelve testbench runs on the RTL |
| `make coverage` | line and branch coverage of both levels from the twelve runs, failing below 90% |
| `make lane-cts`, `make lane-route`, `make lane-eco`, `make lane-eco2`, `make lane-gds`, `make lane-abstract` | the lane's scan stitching and clock tree, routing, the two ECOs on the routed lane (the second with its threshold swap), GDS and hand-off views |
| `make top-place` | the top through placement on the lane's abstract |
| `make top-scan top-stitch top-cts top-route top-report top-gds top-views` | the top's back end after placement |
| `make scan-flush-lane`, `make fourstate-lane` (and `-top`) | the scan flush and the four-state reset simulation on netlists written from the databases |
| `make impl-checks` | utilization, SLVT share, gated share, insertion and skew, static IR and flat timing |
| `make power`, `make power-final` | gate-level idle, one-lane and workload runs, their power ratios and the SRAM enable check, on the synthesized netlists or on netlists written from both final databases |
| `make model` | the Murphi models (not in CI) |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file, and SRAM models in `rtl/macros/` |
| `tb/` | the top-level testbench and its runs |
| `model/` | the Python reference model, the directed-case generator and the Murphi models |
| `tests/` | directed cases (`tests/cases/`) and the unit benches of the lane and the top |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis, floorplan, power grid, scan and placement stages |
| `signoff/` | sign-off configuration of each level and the specification's limits |
| `doc/` | the specification, the interface, the design review and integration notes |
| `runs/` | the runs table, a record of each run that decided something, and layout pictures |
