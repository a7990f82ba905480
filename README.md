# Bigeye-REC

Bigeye-REC is the redundancy-elimination compressor on the backhaul egress of
the aggregation router. Packets arrive on a 256-bit AXI4-Stream, are steered by
flow hash to one of four identical lane partitions (`rec_lane`), and leave in
arrival order on a second 256-bit AXI4-Stream, with repeated byte runs replaced
by references into a 64 KB history that the far end mirrors. The top level
(`rec_top`) holds the history in eight 256x256 SRAMs behind a four-lane
crossbar, the ingress, the egress, the CRC-32 segment stamps and the AXI4-Lite
registers. The design targets ASAP7 at 1.06 GHz (943 ps) at the SS corner.

![placed lane partition](runs/lane_place.png)

The picture is the placed lane (run lane_07): staging SRAMs on the west side, output SRAMs on
the east side, the two index SRAMs in the upper middle, and every port on the
south edge, which faces the history in the top.

## Status

The design is **not signed off**, and no level has been routed. Both levels
are synthesized at full size and placed on designed floorplans; the lane
meets its placed timing goal, has a clock tree and routes globally without
overflow, but its detailed routing stopped at the pin edge of its output
SRAMs; the floorplan fix for that has been placed but not yet routed. The
top's figures were taken on the lane outline before that fix.
The top misses its placed timing goal by 114 ps in one unit (the ingress
admission path, which is mostly wire). The table gives each target against the figure measured so far, with
the run that made it; runs are recorded in `runs/` and listed in
`runs/runs.csv`. Each run's record names the commit or the run it started
from.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, lane, placed SS func | 943 ps, slack >= -47 ps at placement | +76.6 ps | lane_11 | met at placement |
| core clock, lane, after clock tree | 943 ps, setup and hold at SS and FF | SS setup +1.0 ps, SS hold +2.4 ps, FF hold -6.3 ps (estimated parasitics) | lane_09 | open until routed |
| core clock, top, placed SS func | 943 ps, slack >= -47 ps at placement | -161.2 ps, all in `rec_ingress` | top_07 | open |
| top global route | no overflow | 2 gcells over capacity | top_07 | open |
| lane routing | clean detailed route on M1 to M6 | run 10: global route without overflow, -15.5 ps SS after repair, detailed route stopped (DRT-0255 at the output SRAM pins); run 11 widened the pin-edge keep-outs and put the banks on M4 tracks, and was stopped before routing | lane_10, lane_11 | open |
| ingress rate, incompressible | >= 258 Gb/s | 265.4 Gb/s | bench `+test=literal` | met in RTL simulation |
| lane outline | 1.6:1, 54% starting utilization | 190.5 x 119.1 um, 54% planned | lane_11 | met |
| top channels and strips | at most 12 um | 12 um | top_06 | met |
| lane cells | about 24,000 (planned size 48,000, synthesized netlist at most 1.5 times that) | 44,123 synthesized | lane_07 | 84% over the estimate, under the limit |
| top cells of its own | about 16,000 (planned size 32,000, synthesized netlist at most 1.5 times that) | 32,707 synthesized | synthesis at commit a6175c2 | twice the estimate, under the limit |
| flops behind clock gates | >= 90% | lane 93.7%, top 90.1% | synthesis | met at synthesis |
| SLVT share of cells | <= 32% | lane 25.5%, top 29.7% | synthesis | met at synthesis |
| insertion, skew | <= 595 ps (714 on lite_clk), <= 100 ps | lane: largest register latency 419 ps at SS; top: no tree | lane_09 | open |
| SRAM clock lead at FF | >= 60 ps | 29.7 to 56.7 ps on four of six lane SRAMs | lane_09 | open, in `signoff/pending` |
| idle and one-lane power | <= 15% and <= 40% of full load | not run | | open |
| SRAM enables in idle cycles | none | none seen by RTL assertions in every bench run | bench | open on netlists |
| static IR drop | 1.9% top, 0.5% lane | not run | | open |
| setup and hold, both modes, SS and FF, extracted | met | not run | | open |
| DRC, LVS | no class beyond a stock block's | not run | | open |

Every timing figure that passes through an SRAM rests on the kit's typical
SRAM view and is an estimate.

The cell counts are far above the plan's estimates with `LANE_BYTES` at 8.
Setting it to 6 or 7 would cut the lane's examining logic but give 203 or
237 Gb/s, below the specification's 258 Gb/s, so it stays at 8. The lane's
size comes mostly from verification (two byte aligners and the candidate
queue, about 12,800 cells) and packing (about 11,500 cells); the top's from
the egress FIFO and order table and the crossbar's response registers.

Sign-off's function checks pass on both levels with mutants: the bench on
RTL (15 of 15 items each), mutants 27 of 30 and 18 of 20 on `rec_top` and 26
of 30 and 18 of 20 on `rec_lane`. Coverage reached 100% of lines and 99.7% of
branches in a run outside CI, and is not yet in CI.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS on both levels is signed off. It also needs Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, GNU make,
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and, for
`make model` only, the Debian package `rumur`.

## Running

| command | what it does |
|---|---|
| `make -j4 ci` | the test command of CI: sign-off's lock, design, bench and mutant checks on both levels, the lane through placement with its gate, floorplan check and early sign-off, and the top's early sign-off on its netlist |
| `make bench` | the twelve testbench runs on the RTL |
| `make lane-cts` | the lane through scan stitching and its clock tree |
| `make lane` | the lane through routing and its views (routing not yet run to completion) |
| `make top-place` | the top through placement on the lane's abstract |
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
