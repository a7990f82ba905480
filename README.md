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

The picture is the placed lane: staging SRAMs on the west side, output SRAMs on
the east side, the two index SRAMs in the upper middle, and every port on the
south edge, which faces the history in the top.

## Status

The design is **not signed off**. Both levels are synthesized at full size,
the lane is placed within its timing goal, the top is being placed on the
lane's abstract, and nothing has been routed. The table gives each target
against the figure measured so far, with the run that made it.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core clock, lane, placed SS func | 943 ps, slack >= -47 ps at placement | +1.2 ps | lane_06 | met at placement |
| core clock, top, placed SS func | 943 ps, slack >= -47 ps at placement | -381 ps | top (first placement) | open |
| ingress rate, incompressible | >= 258 Gb/s | 249.8 Gb/s | bench `+test=literal` | open |
| lane outline | 1.6:1, 54% starting utilization | 185.8 x 116.1 um, 54.0% planned | lane_03 | met |
| lane cells | about 24,000 (limit 48,000) | 43,237 synthesized | lane_05 | over the estimate, under the limit |
| top cells of its own | about 16,000 (limit 32,000) | 32,545 synthesized | top RTL count | over the estimate |
| flops behind clock gates | >= 90% | lane 93.9%, top 90.3% | lane_05, top RTL count | met at synthesis |
| SLVT share of cells | <= 32% | lane 21.3% | lane_03 | met at placement |
| insertion, skew | <= 595 ps (714 on lite_clk), <= 100 ps | no tree yet | | open |
| idle and one-lane power | <= 15% and <= 40% of full load | not run | | open |
| SRAM enables in idle cycles | none | none seen by RTL assertions in every bench run | bench | open on netlists |
| static IR drop | 1.9% top, 0.5% lane | not run | | open |
| setup and hold, both modes, SS and FF | met with extracted parasitics | not run | | open |
| DRC, LVS | no class beyond a stock block's | not run | | open |

The figures rest on the kit's SRAM views, which have a typical view only, so
every timing figure that passes through an SRAM is an estimate.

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
| `make lane` | the lane through placement and its abstract |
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
