# Bigeye-REC

Bigeye-REC is the redundancy-elimination compressor on the backhaul egress of
the aggregation router. Packets arrive on a 256-bit AXI4-Stream, are steered by
flow hash to one of four identical lane partitions (`rec_lane`), and leave in
arrival order on a second 256-bit AXI4-Stream, with repeated byte runs replaced
by references into a 64 KB history that the far end mirrors. The top level
(`rec_top`) holds the history in eight 256x256 SRAMs behind a four-lane
crossbar, the ingress, the egress, the CRC-32 segment stamps and the AXI4-Lite
registers. The design targets ASAP7 at 1.06 GHz (943 ps) at the SS corner.

![routed top, run 47](runs/top_47_route.png)

The picture is the top of run top_47 (cells only), the last top routed in
detail. Its route ends with 15 violations (`runs/top_47.rst`). Run top_46's,
in `runs/top_46_route.png`, ended with 59 (`runs/top_46.rst`). Run top_45's,
in `runs/top_45_route.png`, ended with 35 (`runs/top_45.rst`). Run top_40's,
in `runs/top_40_route.png`, has the half-row RTL and the trunk tree: the four lanes at the
corners with their ports facing the bank row of eight history SRAMs across
the middle, the ingress and the egress with its beat FIFO in the west row
end and the CRC in the east row end. Its route ends with 35 violations,
33 of them where the gap between the north lanes meets the north strip
(`runs/top_40.rst`); run top_38's, in `runs/top_38_route.png`, ended with
86, run top_37's, in `runs/top_37_route.png`, with 149, run top_35's, in
`runs/top_35_route.png`, with 368 at pin channel 0's station, and run
top_32's, in `runs/top_32_route.png`, with 113 in five places. Run top_31's
route, the last one taken to GDS, is in `runs/top_31_route.png`, and run
top_15's, with the whole-row interface, in `runs/top_route.png`. The routed
half-row lane of run lane_14 is in `runs/lane_route.png`.

## Status

The design is **not signed off**.

Run top_47 (`runs/top_47.rst`) lays the top out again from synthesis at
commit 771cdc0 with the guarded trunk of commit 5d79332 in its ECO, and the
lane from synthesis beside it. Its route ends with 15 violations after pass
11, and sign-off's routing check of the route reads the same 15, one of them
(M6 spacing) on the trunk. The first ECO's rounds, with the guards, end with
67 violations by the router's count, 65 in pin channel 1, and sign-off's
routing check of that route reads 68: the same 67 between signal nets and the
route's one on the trunk. The ECO added no marker on the trunk (run 46's
added 51), but left more between signal nets in pin channel 1 (run 46's first
ECO left 15). Where it stopped: the second ECO was routing; the threshold
swap, the top's GDS, sign-off's other checks and `make signoff` have not run
on this layout. The lane is routed and was in its ECO. The last finished
layout is run top_31's route, the last one taken to GDS. Run 46's figures
below are of the flow before the guards.

Run top_46 (`runs/top_46.rst`): the top built from synthesis at commit
d72a3a7, routed, and taken through both ECOs and the threshold swap with the
trunk held as FIXED wiring (commit 8e9101a). `make signoff` from a clean
checkout at d72a3a7 had stopped with status 2 at sign-off's parasitics of the
first ECO's route, because that ECO's routing rounds left `clock_trunk_2_out`
open. On run 46 that step passes (3 of 3), the trunk check passes after both
ECOs, and the second ECO's round routes clean by the router's count.

Sign-off's checks on run 46's final database (`signoff run --only`, ten
groups, commit 64ca689): clocks (13 of 13), parasitics, placement, grid,
equivalence, corners and macros pass. Open: func setup -62.6 ps at SS (24
endpoints), output setup -68.9 ps (9 endpoints), shift hold up to -32.3 ps
(test_mode to clock gate SE pins); func hold passes at every corner; slew
over the limit on 46 pins at SS; and 59 routing markers, every one between
the two trunk nets and their neighbours. 51 of those come from the ECO's
rounds: the router, which sees the trunk as FIXED, reports none of them (see
the weaknesses below). The lane was being rebuilt on this machine when this
was written, so the top's GDS, DRC, LVS, power and drop, the function,
mutant and gate-level checks and the own checks have not run on this
database, and `make signoff` has not been run end to end since the change.

The committed rows of `runs/signoff.csv` for `rec_top` come from top sign-off
run 02 (commit 734263b, run 15's route); no later top sign-off ran in full.

Top run 45 (`runs/top_45.rst`, commits 9847913 to 7b56502): the top was
built again from synthesis after an RTL change in `rec_clocks` (the
AXI4-Lite reset with `rst_n` alone, see RTL freeze) and with `test_mode`
free in the shift constraints. Its route ends with 35 violations after pass
11. Sign-off's checks on it before any ECO read func setup -109.5 ps at SS
(171 endpoints), hold -36.0 ps in func and -42.2 ps in shift (the clock
gates' SE pins, timed for the first time), slew on 65 pins and 81 ports
without a buffer; every clock item passes. Power and drop did not run,
because the lane in that build has no GDS. The four-state runs with both
resets and with `rst_n` alone pass on the RTL and on the routed netlists,
and flat shift timing now times every lane scan connection and misses hold
by 47.0 ps at SS. No ECO ran on it.

Earlier top runs (`runs/top_44.rst`, `runs/top_42_eco.rst`, `runs/top_42_own.rst`): on
run 40's placement, the tree estimated with the trunk at the layers' resistance and
the slew repair at the global route (commit cd4e13b) took sign-off's setup at SS from
-176.1 to -135.7 ps and its slew misses from 299 to 52 pins (run top_44, 74 route
violations, 71 at the north lanes' gap). The keep-out at that gap (commit 8603c07, now
in the flow) moved the cluster to pin channel 1's station (run top_43, 120 violations,
setup -114.1 ps on its own placement). The reworked ECO (sizing alone, commit c70291c)
left the trunk open on run 42's route, so it has no sign-off figure yet. Open on the
top: routing, setup and hold, slew, port buffers, one port register's skew, the own
clock check (clk 735.0 ps at SS, skew 205.4 ps on run 42). Release 1.0 is not declared: the top does
not route clean, so neither level can be taken through `make signoff` to
SIGNOFF PASS from a clean checkout yet.

The history is now read in half rows: `hist_req_row` names the half and
`hist_rsp_data` is 128 bits (commits 0aabc47 and 285296c, an RTL change
after the freeze whose reason is the strips' routing in top run 15). The
lane was taken through its flow again with the new interface in its frozen
outline (run lane_14, `runs/lane_14.rst`): placed at +53.1 ps, routed clean,
repaired by both ECOs on the routed database with a clean full reroute
after each. The second ECO's reroute moved the paths that it had repaired,
so the threshold stage now ends with a repair that only swaps thresholds and
changes no wire (run lane_15, `runs/lane_15.rst`): 39 cells stepped down,
and setup went from -50.1 to +10.3 ps at SS with no slew miss left. The
**lane is signed off**: lane sign-off run 05 (`runs/signoff_lane_05.rst`)
ends SIGNOFF PASS with all 28 checks passing, setup +10.3 ps at SS and hold
+2.5 ps at FF. Its views (LEF and Liberty at SS, TT and FF) are committed
in `views/rec_lane`, the top reads them, and the top's sign-off lists them
under `[[rebuilt]]` (`signoff run signoff/rec_top.toml --only rebuilt`
passed on them). On a new machine the lane was rebuilt from committed files alone: every
pass count equalled lane_14's, the rebuilt views are byte for byte the
committed ones, and lane sign-off run 06 on the rebuilt database is again
SIGNOFF PASS with the same figures (`runs/signoff_lane_06.rst`). The lane's own checks pass on lane_14's database, which
differs only in 39 cells' thresholds: clock slew at TT 53.4 ps at every
clock network pin, insertion 319.1 ps and skew 73.0 ps at SS, the scan
flush and the four-state reset simulation.

The top is **open**. Three floorplan and placement changes, each judged at
the detailed route, took its route from non-converging to converging:

- pin channels of 17 um, taking the east row end's spare width (run top_24,
  stopped by a machine restart in its first pass at 23,405 violations at 30%
  against run 23's 26,542);
- the history banks store each row with its halves interleaved bit by bit,
  so the half select reads neighbouring pins instead of pins 18.4 um apart,
  an RTL change in `rec_history` alone (commit 409724f), and the route keeps
  the trunk's non-default rule (run top_25: first pass 50,163, third 23,404,
  91% of the markers in the pin channels, `runs/top_25.rst`);
- each pin channel holds only its own selects, in columns across the channel,
  with a soft placement blockage during global placement: run 25's placer
  had put up to 3,000 ingress, CRC, egress and crossbar cells into a channel
  (run top_26, commit c8ae98c, `runs/top_26.rst`).

Run 26's detailed route went 35,927, 10,603, 7,970, 1,116, 312, 175, 133,
112 and 66 violations over its first nine passes. But runs 24 to 26 widened
the pin channels to 17 um, and the requirements limit a channel to 12 um,
so none of their layouts can be signed off. Run 26 was stopped in its tenth
pass, and run top_27 takes the two changes that removed the congestion back
to 12 um pin channels (`flow/top/floorplan.py`, commit a1d0c70): its route
converges at 12 um too: 44,642, 16,762, 14,802, 4,689, 2,847, 1,795, 1,467,
1,313, 1,044, 689, 255, 121, 73, 67 and 67 violations over its first 15
passes, against run 23's 84,704 after one (`runs/top_27.rst`). Run 27 was
stopped before its route finished, with no routed database. Run top_28 routed
the same database again from its global route (`runs/top_28.rst`) and
reached 94 violations after pass 11; its pass 12, the router's first
guides-tiles pass, then ran on one thread for over an hour and was stopped.
In those passes each violation gets a worker as large as its net's guide,
and the trunk's violations, where its 0.16 um M6 wire moves by one track and
breaks the M6 rule that a shape be a rectangle, sit on 80 um guides along
the bank row. The route now stops after pass 11 (commit 48cc053), and a
cleanup stage (`make top-cleanup`) spreads the cells around each violation
left and routes the nets there anew; it is written and was tried on an older
database up to its detailed route, but has not run on this one. The route,
the cleanup and the ECO's rounds now cut every guide longer than 10 um on
the global router's grid first, so that those passes get short workers
(`flow/top/split_guides.tcl`, commit dbd867e). Run top_29, the route to
pass 11 again without it, ended in its fourth pass when its session stopped,
with no routed database. Run top_31 routed run 27's placement again with
the tree's registers split by side of the bank row and the guides cut
(commit bacab73, `runs/top_31.rst`): 47,295 violations after pass 0 and 199
after pass 11, in 2 h 27 min. None of them is on the trunk or on M6; all
sit in two clusters where the first pin channel meets the north and south
strips. The cleanup now also puts any M6 detour of the trunk back on the
wire's own track first (`flow/top/straighten_trunk.py`, commit 437a917),
the cause of runs 27 and 28's rectangle-only violations; on run 25's routed
database it moves all three detours there, and run 31's trunk has none.
The cleanup stage made run 31's route worse (14,277 violations after its
first pass, 1,791 after its fifth), so the ECO now reads the route's
database and `make signoff` skips the cleanup (commit e7462e3). Its target,
then `top-clean`, shared its name with the target that empties the top's
build folder, and make ran both: every database, log and report of run 31
went. The routed database was read back from the route stage's DEF, and the
GDS had been written before from the stage's own database. The project's
own scripts do not annotate parasitics on a database read back from DEF
(34,051 drivers unannotated), so no ECO or own timing figure was taken on
it. The sign-off command sets the parasitics' divider and annotates it fully.

Run top_32 (commit c3295f7, `runs/top_32.rst`) placed the top again with
the CRC in the east row end, which had been empty, and with no cells in the
strips at the mouths of pin channel 0. The north strip west of that channel
fell from 46% to 15% of its area in cells, and the CRC cluster of runs 27 to
31 is gone: the detailed route went 43,891, 15,662, 13,733, 4,937, 3,233,
2,502, 1,890, 1,627, 1,396, 898, 336 and 113 violations in passes 0 to 11,
in 1 h 32 min. The 113 lie at the south mouth of pin channel 0, among the
egress's arrival logic beside lane 0's descriptor pins, and at the clock
stations in pin channels 0 and 1, where the trunk drops from M7. The move
costs setup at placement: -99.8 ps at SS on the beat bus into the CRC,
against -23.3 ps in run 27. Run 32's global route repair then took setup at
SS from -156.1 to -769.2 ps, on gather-chain hops that the route took round
the banks through the strips. Commit c3295f7 also lays each clock branch
head's delay buffers in a line along its station (they stood in a heap of
over a hundred at pin channel 2, where sign-off run 03 found the drop) and
repairs hold at SS as well as FF at the tree stage. Sign-off's checks on run
32's route (`signoff run --only`) read func setup -752.7 ps at SS, hold
-42.6 ps at SS and -73.3 ps at FF, and a drop of 2.28% on VDD and 2.83% on
VSS, the worst VSS node again at a heap of taps and branch heads at a
station. Five more router passes on run 32's route took its 113 violations
only to 96. Run top_33 (commit 0a3cb7f, `runs/top_33.rst`) routed run 32's
tree with the global route's critical-net and resistance options: setup at
the global route after its repair is -37.6 ps at SS (-0.66 ns TNS) against
run 32's -769.2 ps, but the detailed route ended with 195 violations, 143
of them among the egress's arrival logic in the south strip and 43 where
the chain's hops come down from M6 on the east side of pin channel 0.
Commit 8c677eb spreads the taps and branch heads of each station along it
(2.16 um apart), which leaves the tree's skew as it was; run top_34 routed
it with the route options (`runs/top_34.rst`): setup -20.2 ps at SS after
the global route's repair, and 177 violations after pass 11, again mostly
at the egress spot (101) and on pin channel 0's east side (38), with 11 left
at pin channel 0's station; sign-off's drop on it is 2.52% on VDD and 2.72%
on VSS at the same two cells as on run 32's route. Commit 5b34bfe
has the global routes count a quarter of the strips' M2 and M4 tracks as
taken: run top_35's global route with it (run 34's tree, `runs/top_35.rst`)
uses 61.8% and 75.6% of what is left at the strips' worst cuts, all layers
together, and 67.0% of M6 over the banks, against 76.1%, 87.6% and 59.4% in
run 33's global route without it, and aims of 60% and 70%; M6 in the north
strip at the row's middle then reads 92.9%. Routed in detail, run 35 went
48,982, 10,831, 9,354, 2,623 ... 570 and 368 violations in passes 0 to 11:
none is left in the strips, but all 368 crowd pin channel 0's station and
M6 over the banks beside it, so the adjustment is off again (commit
049c22b). Sign-off's checks on that route before any ECO read func setup
-169.5 ps at SS, hold at most -15.9 ps, clock pin slew 133.6 ps on 62 egress
pins at TT and port register skew 51.5 ps, and 80 input ports meet logic
without a buffer, which the top's ECO now buffers (commit 09e0611).

Sign-off's worst drop nodes on runs 32 and 34 stood beside M5 straps in the
pin channels that had no M6 via, because the core's M6 straps stop at the
banks' halos. Commit f8fa24e moves the M5 straps to an offset of 4.17 um,
which puts both pairs of every channel inside its rows; laid on run 34's
route by a probe, that grid reads 1.51% on VDD and 1.61% on VSS in sign-off's
drop check (limit 1.9%, `runs/top_34_grid.rst`). Commit ab87df1 splits the
tree builder's leaves whose registers lie in groups far apart (the egress's,
up to 120 um): at the tree stage no register clock pin then exceeds 60 ps
at TT, but in run top_36 the tree's skew grew to 184.7 ps at SS and its hold
sessions cost setup at SS (-191.0 ps after them against run 34's -82.0 ps),
so the split was turned off (`runs/top_36.rst`). That loss came from the port budgets:
`at_mean_arrival` picks its reference register when the constraints are
read, and the top's stages read them before their parasitics. On the split
tree the FF hold session then read -133.3 ps and inserted 3,215 buffers
(run 36). Commit c117c42 reads them again after the parasitics; on the same
tree the FF session then reads -94.5 ps and inserts 2,917, and the hold
sessions leave setup at -71.3 ps with the split and -71.4 ps without it, so the split is on again
(commit 308bb61). Sessions with SS and FF loaded also mistime `lite_clk`'s
launch, so the top's ECO now loads SS alone (commit 0ac95da,
`runs/top_35_eco.rst`).

Run top_37 (commit 0ac95da, `runs/top_37.rst`) routed run 34's tree on the
new grid: 44,725 to 149 violations after pass 11, with the egress spot down
to 20. Sign-off's checks on that route before any ECO pass the drop (1.54%
on VDD, 1.65% on VSS) and port register skew (27.5 ps at SS), and still miss
func setup by 189.9 ps at SS on the gather chain, hold by up to 24.3 ps,
clock pin slew (116.0 ps on 62 egress pins) and electrical slew and port
buffers.

Run top_38 (`runs/top_38.rst`) routed the same grid and placement with the
split leaves: 44,505 to **86** violations after pass 11, the fewest of any
route with 12 um channels, 55 of them on M6 where the gather chain's hops
come down beside pin channel 0 and 30 at the egress spot. Sign-off's checks
on it before any ECO pass every clock item for the first time (clock pin
slew 51.7 ps at most, port register skew within 5%), and miss func setup by
159.8 ps at SS, hold by at most 9.8 ps, electrical slew on 523 pins, the
port buffers, and the drop on VSS: 2.13% at a first buffer of the ingress's
gated tree beside a branch head at pin channel 2's station (1.60% on VDD).
No GDS or full sign-off has run on runs 37 or 38.

The top's ECO ran on run 38's route (`runs/top_38_eco.rst`, commit aa7be6d)
and made it worse: sign-off on the ECO's route reads setup -828.8 ps at SS
(438 endpoints) against -159.8 ps before, and slew up to 1.193 ns. Its
`repair_design` put BUFx2 buffers on long nets, and its incremental global
route took those nets a long way round the congested south strip (one
BUFx2 drives 86.7 fF to loads within 90 um); its setup repair resized 945
cells and inserted no buffer (RSZ-0075 on 113 drivers). Its estimate at
the end (-60.7 ps) counted the rerouted nets' old parasitics. The ECO left
11 routing violations (86 before), hold at -6.3 ps and 17 ports without a
buffer, all fed registers, which the ECO now buffers too (commit 5609271).
The repairs therefore have to be finished before the detailed route, on
estimates that agree with sign-off, and the runs since change what comes
before it:

- The global route's estimates take each layer's resistance and
  capacitance fitted to sign-off's extraction of run 38's route
  (`flow/top/rc_fit.py`, `flow/top/rc.tcl`, commit 7b9e13e): M6
  0.220 fF/um and M4 0.232 against the platform's 0.176 and 0.189.
- The tree stage repairs clk's hold paths with SS and FF loaded together,
  so that the repair keeps setup at SS, and `lite_clk`'s one corner a
  session (commit eb2451b). On run 38's route 120 of the 522 endpoints that
  missed setup at SS had the FF session's hold buffers on their worst path
  and would have met without them.
- A third global placement pass keeps the egress beat FIFO, its selects and
  the output registers in the west row end (commit 1319a22); in run 38, 113
  of its entries and their read gates sat in the south strip, on the worst
  setup path.
- The global route counts half of M5 and M7 as taken over the first 10 um
  of pair 0's east bank, where the gather chain's hops step down into pin
  channel 0 (commit 7b9e13e).
- The station spread takes the builder's buffers too, within 6 um, and
  reads its heaps after a legalization (commits 7b9e13e and be93222).
- The global route's setup repair aims 50 ps above zero (commit 108201c).

Run top_40 (`runs/top_40.rst`) has the first five: its detailed route
ends with **35** violations after pass 11, none beside pin channel 0 (run
38: 55) and 2 at the egress spot (run 38: 30); 33 lie where the gap between
the north lanes meets the north strip. Sign-off's checks on it before any
ECO pass every clock item and capacitance, and miss func setup by 185.2 ps
at SS (377 endpoints, 13.96 ns in all, against run 38's 520 and 18.1 ns; TT
and FF pass), hold by 25.5 ps at SS (bank read data into the crossbar),
slew on 325 pins (523 in run 38), the port buffers (no ECO ran), and the
drop on VSS (2.08% at the same stack of clock buffers). The egress read
select no longer misses; the gather chain holds the worst paths: four AO221
hops of about 150 ps each, and a 147 ps difference between the launch and
capture clocks with sign-off's derates. The global route's estimate after
its repair read -26.5 ps, so the gap to sign-off is as large as run 38's
despite the fit. Run top_39 (`runs/top_39.rst`) had the fit, the spread and
the hop adjustment without the FIFO pass and the new hold sessions, and was
stopped in its detailed route;
run top_41 (`runs/top_41.rst`) took run 40's tree through the global route
with the 50 ps margin (-22.0 ps and -79.1 ps TNS after the repair, against
-26.5 and -196.4 ps).

Run top_42 (`runs/top_42.rst`, commit be93222) routed run 40's placement
with the spread read after a legalization and the repair's margin: 60
violations after pass 11, all at the same north-strip spot. Sign-off's
checks on it before any ECO pass the **drop on both nets** (1.52% on VDD,
1.58% on VSS, the worst nodes now at the trunk's own buffer), and miss func
setup by 176.1 ps at SS (278 endpoints, 236 of them on the gather chain;
the crossbar's requests into the pairs fell from 65 endpoints to 3), hold
by up to 28.8 ps (81 to 85 endpoints), slew on 299 pins, the port buffers,
and port register skew on one register (`u_egress/order[448]`, 59.4 ps at
SS against 47.15 ps). Sign-off's layout checks on run 40's route (GDS from
its DEF) pass placement, grid and macros; LVS (7 shorts), DRC (12 M4 bends)
and the routing items miss only in the north cluster (`runs/top_40.rst`).

Top sign-off run 03 (`signoff run signoff/rec_top.toml -D final=7_route`,
at commit 2701a4b) is the first sign-off of a routed top with the half-row
RTL, the trunk tree and the new grid. In its timing, func misses setup by
247.3 ps at SS (the history's gather chain into the crossbar's response
register `hist_rsp_data[96]`, 487 endpoints listed) and hold by 89.4 ps at
SS and 71.4 ps at FF. Shift meets setup and misses hold by 80.7 ps at SS.
Its LVS finds 33 shorts, all in the CRC cluster of the route's violations.
Its LVS shorts and routing items are the route's clusters, it misses the
grid's 1.9% drop (2.46% on VDD, 2.34% on VSS, at a gate branch beside lane
1's clock pin; 7.28% in run 02), and its slew, port register skew and clock
pin slew at TT fail, as in run 02. Its DRC finds 18 markers in the north cluster (17 of 20 rule groups failed
in run 02), and it ends SIGNOFF FAIL (`runs/signoff_top_03.rst`).

The top's clock is built by script (`flow/top/cts.tcl`, run top_19): a trunk
of four BUFx24 from the `clk` pin down the east column and along the bank
row, taps for the lane pairs, each lane's gate beside its `clk` pin, and the
window's delay on 15 branch heads, 130 delay buffers in all against 1,864
before. On run 15's placement the own check read flat insertion 584.1 ps at
SS and 362.3 ps at FF, skew 89.0 and 69.5 ps, and `lite_clk` 572.9 ps, with
global-route parasitics; clock slew at TT fails (140.5 ps against 60). The
route stage now keeps the trunk's non-default rule and takes off only the
tree builder's own rules (`runs/top_ndr.rst`); runs 25 and 26 routed
globally with it in under a minute and without GRT-0228. On run 27's
placement (the one that runs 27 to 29 route) the tree stage read flat `clk`
474.5 to 644.5 ps at SS, a skew of 170.0 ps, and 148.5 ps at FF. A report by
branch (`make top-tree-report`) showed the middle branch reaching its
registers north of the bank row 100 ps after those south of it, and each
region's registers now take a branch on each side of the row
(`REGISTER_SIDES`, commit 6ded845): on the same placement the tree stage
then read 141.2 ps at SS and 105.2 ps at FF (`runs/top_30_tree.rst`). The
rest lies in one gate branch of the lane pair 0/2 region. No routed top has
the split branches yet.

The top's grid is sized from a resistance budget (run top_18,
`runs/top_18_grid.rst`, drop map `runs/top_18_ir.png`): M6 straps over the
banks tie M5 and M7 there, and the own check reads 1.75% and 1.66% at the
top's cells and bank pins and 2.13% and 2.15% flat to the lane cells, on the
placed top with its tree, against 1.9% and 2.4%. With the M5 straps at
4.17 um (commit f8fa24e), sign-off's drop check read 1.54% and 1.65% on run
top_37's route and 1.60% and 2.13% on run top_38's; the own check has not
run on a routed top with this grid.

The last full sign-off run of the top is top sign-off run 03, on run 31's
route before any ECO (the current RTL; `runs/signoff_top_03.rst`); the routes
of runs top_32, top_37, top_38 and top_40, and run 38's ECO route, were read
by sign-off's timing, clock, electrical, power and drop checks alone, run top_35's by the first three and
run top_34's by the last two (`signoff run --only`). Run 02 (SIGNOFF
OPEN, run 15's route) judged the whole-row interface. Lane sign-off run 03 (SIGNOFF PASS) judged the
whole-row lane.

CI (`make -j4 ci`) passed from a clean clone at commit 7b56502 in 26 min
27 s beside a top and a lane route; at commit 21635e6 its early sign-off
failed on `test_mode` without an input delay in shift, which commit 7b56502
budgets. It passed at commit f50795b in 18 min 35 s on a quiet machine,
within the 20-minute aim; at commit 5ceb8eb it took
22 min 9 s beside run top_40's detailed route at 10 threads, and at commit
3ff2ad6 23 min 14 s, with a top sign-off run at 4 jobs and
gate-level power runs beside it on the same machine; at 6bc2d31 it took
24 min 17 s, at 5536abc 24 min 44 s, at 5f4d392 23 min 45 s and at c8ae98c
21 min 40 s, all under load, and at 87042b3, on a quiet machine, 18 min 6 s.
At 7fba30d it failed its floorplan check, which held the smaller
half-row lane to 54% utilization in the frozen outline; the check now asks
for at most the planned utilization there.

The table gives each target against its latest measured figure, with the run
that made it; runs are recorded in `runs/` and listed in `runs/runs.csv`.
Each record names the commit it started from. Figures marked "old interface"
come from databases with whole-row reads, which the next runs replace.

| target | specification | measured | run | state |
|---|---|---|---|---|
| lane outline | 1.6:1, 54% starting utilization; die area 22,350 to 23,020 um2 (goal) | 190.5 x 119.1 um, 22,684 um2, 51.8% placed | lane_14 (commit 285296c) | met |
| core clock, lane, placed SS func | 943 ps, slack >= -47 ps at placement | +53.1 ps | lane_14 | met at placement |
| lane detailed route | clean on M1 to M6 | 0 violations after the route (seven passes) and after the first ECO's full reroute (eight passes) | lane_14 | met |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | lane sign-off run 05 (lane_15) | met |
| lane, extracted, sign-off | setup and hold met in both modes at SS, TT and FF | SS setup +10.3 ps, FF hold +2.5 ps | lane sign-off run 05 (lane_15) | met |
| lane electrical (sign-off) | slew, capacitance and fanout within limits | all 13 items pass | lane sign-off run 05 | met |
| lane DRC, LVS, equivalence, routing, gate-level runs, mutants (sign-off) | clean, 24 of 24 gate-level items | all pass | lane sign-off run 05 | met |
| lane static IR at full load (sign-off) | <= 0.5% | 0.484% at 23.58 mW | lane sign-off run 05 | met |
| clock slew at every clock network pin, lane (own check) | <= 60 ps at TT, built at SS | 53.4 ps, none of 12,188 pins over; register clock pins 43.8 ps in sign-off | `make impl-clock-lane` on lane_14; lane sign-off run 04 | met |
| lane clock insertion and skew (own check, extracted) | <= 595 ps, <= 100 ps | SS 319.1 ps and 73.0 ps, FF 199.4 ps and 41.0 ps | `make impl-clock-lane` on lane_14 | met |
| lane port-register skew (sign-off) | within 5% of the period of the mean (47.15 ps) | 24.9 ps | lane sign-off run 04 (clock unchanged in run 05) | met |
| lane SRAM clock lead at FF | >= 30 ps (the specification's lane SRAM rule) | 52.5 to 80.0 ps, and FF hold met on all 1,182 timed SRAM inputs | lane sign-off run 03 (old interface), `runs/lane_clock_reconcile.rst` | met |
| top outline | die area <= 148,400 um2 (goal), channels at most 12 um | 417.0 x 350.5 um, 146,150 um2, 12 um | top_23 | met |
| core clock, top, placed SS func | 943 ps, slack >= -47 ps at placement | -99.3 ps with the egress FIFO in the west row end (top_40; the beat bus into the CRC); -99.8 ps with the CRC in the east row end; -23.3 ps in top_27 with the CRC in the north strip | top_40 (commit 1319a22); top_32 (commit c3295f7); top_27 (commit a1d0c70) | missed at placement |
| top global route at placement | no overflow | 0 gcells over capacity | top_23 | met |
| top track budget | <= 70% of M6 left over the banks, <= 60% in a strip | run 40's global route, without the strips' adjustment: 23 cut and layer figures over the aims, all layers together 19.7% in the south strip at the west row end (run 38: 40.9%) and 68.6% at the boundary of pairs 0 and 1 (run 38: 75.7%); with the strips' M2 and M4 adjusted by a quarter in the global route: M6 over the banks up to 67.0%, 16 strip figures over 60%, all layers together up to 75.6% and M6 alone up to 92.9% (north strip at the row's middle); without: M6 over the banks up to 59.4%, 24 strip figures over, all layers up to 87.6% and M4 up to 95.9% | `flow/top/track_budget.py` on top_40's and top_38's global routes; `flow/top/track_budget.py` on top_35's global route (commit 5b34bfe); top_33's global route | open |
| top routing | clean on M1 to M7 | run 47: 15 violations after the route's pass 11 (one M6 spacing on the trunk net `clock_tap_lanes_1_3_out`); the first ECO's rounds, with the trunk guarded, end with 67, 65 in pin channel 1, none on a trunk net; the second ECO had not finished; run 46 (before the guards): route 59, final database 59 by sign-off, 51 of them added beside the trunk by the ECO | top_47 (commits 771cdc0 and 5d79332, `runs/top_47.rst`); top_46 (`runs/top_46.rst`) | open, in `signoff/pending` |
| insertion on clk and lite_clk, top counted flat | <= 595 ps and <= 714 ps, skew <= 100 ps, every corner | run 42's route before any ECO (own check, extracted): clk 735.0 ps at SS (569.0 ps at TT, 478.2 ps at FF), skew 205.4, 163.0 and 142.1 ps; lite_clk 630.5 ps and 75.0 ps at SS, met at every corner; trunk tree, global-route parasitics: clk 584.1 ps SS, 362.3 ps FF, skew 89.0 and 69.5 ps; lite_clk 572.9 ps (run 15's placement); on run 27's placement at the tree stage clk 644.5 ps SS with 170.0 ps skew, 141.2 ps with the registers split by side of the row (105.2 ps at FF); old tree routed 876.8 ps | `make impl-clock-top TOP_FINAL=7_route` on top_42 (commit be93222, `runs/top_42_own.rst`); top_19; top_27; trials top_30 (commit 6ded845); top_15 | open, in `signoff/pending` |
| port register skew (sign-off) | within 5% of the period of the mean (47.15 ps) | every clock item passes (13 of 13) on run 46's final database | `signoff run --only` on top_46 at commit 64ca689 (`runs/top_46.rst`) | met on run 46's final database; no full sign-off run yet |
| port register arrival at SS | the neighbours build to 545 ps | trunk tree: top registers 494.5 to 582.4 ps, mean 543.2 ps (tree stage); 682.9 ps on run 15's route | top_19; top sign-off run 02 | open |
| clock slew at every clock network pin, top (own check) | <= 60 ps at TT | sign-off's clock checks (register clock pins) pass on run 46's final database; the own check, over every clock network pin, last ran on run 42's route: 238.5 ps at TT on 260 of 59,592 pins (the builder's leaf buffer inputs in the ingress) | `signoff run --only` on top_46 (`runs/top_46.rst`); `make impl-clock-top TOP_FINAL=7_route` on top_42 (`runs/top_42_own.rst`) | own check missed on run 42's route and not run on run 46 |
| top, extracted, sign-off | setup and hold met in both modes at SS, TT and FF | run 46's final database: func setup -62.6 ps at SS (24 endpoints, 0.553 ns in all, the ingress queue into a cloned clock gate's enable), output setup -68.9 ps at SS (lane 2's scan_out, 9 endpoints), shift hold -27.4 ps at SS, -30.9 ps at TT and -32.3 ps at FF (2, 14 and 45 endpoints, test_mode to the register file's clock gate SE pins); func hold met at every corner; run 46's route before its ECOs read setup -151.0 ps at SS in the first ECO's session | `signoff run --only` on top_46 at commit 64ca689 (`runs/top_46.rst`) | open, in `signoff/pending` |
| top electrical (sign-off) | slew, capacitance and fanout within limits, every port buffered | run 46's final database: slew over the limit on 46 pins at SS (up to 435.0 ps, egress), 14 at TT and 14 at FF (up to 367.4 ps); capacitance and the port buffer items pass | `signoff run --only` on top_46 at commit 64ca689 (`runs/top_46.rst`) | open, in `signoff/pending` |
| top DRC, LVS, routing (sign-off) | clean | routing on run 47's route: 15 markers, one on the trunk; on its first ECO's route: 4 of 26 items, 68 markers, the same trunk marker and 67 between signal nets (65 in pin channel 1); no final database yet; DRC and LVS not run on run 47 (no GDS); on run 40's route LVS 7 shorts and DRC 12 markers of M4.AUX.3 | `signoff run --only` on top_47 (`runs/top_47.rst`) and on top_40 (`runs/top_40.rst`) | open, in `signoff/pending` |
| top static IR at full load | <= 1.9% (sign-off and own check) | sign-off 1.52% VDD and 1.58% VSS on run 42's route with the stations' large clock buffers spread (64.77 mW); sign-off 1.56% VDD and 2.08% VSS on run 40's route (64.35 mW) and 1.59% and 2.11% after run 38's ECO, at the same stack of four clock buffers at pin channel 2's station, which the spread takes since commit be93222 (run 42); sign-off 1.60% VDD and 2.13% VSS on run 38's route with the split leaves, at a heap of clock buffers at pin channel 2's station (64.45 mW); 1.54% VDD and 1.65% VSS at pin channel 2's station on run 37's route with the M5 straps at 4.17 um (64.01 mW); own check not run on it; grid probe with the M5 straps at 4.17 um (commit f8fa24e) laid on run 34's route: sign-off 1.51% VDD and 1.61% VSS at pin channel 2's station (63.89 mW), against 2.52% and 2.72% with the old offset; sign-off 2.28% VDD at a CRC repair buffer in pin channel 3 and 2.83% VSS at a branch head in pin channel 1 on run 32's route (64.15 mW); 2.46% VDD, 2.34% VSS at a gate branch beside lane 1's clock pin on run 31's route (7.28% on run 15's route and old grid); own check 1.75% and 1.66% on the placed top (run top_18) | `signoff run --only` on top_42; `signoff run --only` on top_40 and top_38's ECO; `signoff run --only power,ir` on top_38 (`runs/top_38.rst`), top_37 (`runs/top_37.rst`), on the probe (`runs/top_34_grid.rst`) and on top_34 and top_32; top sign-off run 03; top_18 | sign-off met on run 42's route (and run 37's), missed on runs 38 and 40; the own check not run on a route, in `signoff/pending`
| flat IR to every lane cell (own check) | <= 2.4% at full load (3% at 1.25 times) | 2.13% VDD, 2.15% VSS on the new grid | top_18 | met before routing |
| lane static IR (own check, fed at the top's M7 landings) | <= 0.5% | 0.530% VDD, 0.500% VSS (3.338 and 3.151 mV against 3.150 mV) at 19.10 mW, with the workload run's activity and the SRAMs at 1.5 mW each; sign-off 0.484% at 23.58 mW, fed over all lane pins | `make build/impl/ir/rec_lane.txt` on lane_15 with top_27's grid (`runs/lane_ir_workload.rst`); lane sign-off run 06 | open, in `signoff/pending` |
| idle and one-lane power | <= 15% and <= 40% of full-load standard-cell power | 14.5% and 37.7% (7.177 and 18.628 of 49.406 mW) on run 31's routed top with the trunk tree, before its ECO, from the netlists without wire capacitance; 18.6% and 41.4% on run 15's route with the old tree | `make power-final TOP_FINAL=7_route` on top_31 (commit 2701a4b); `make power-loads` on run 15 (`runs/power_ir_loads.rst`) | met before the ECO; the final database is not measured, in `signoff/pending` |
| SRAM enables in idle cycles | none | none in the idle, one-lane and workload runs | `make power-final` (old interface) | met |
| flat timing with the lane netlists (own check) | setup and hold met in both modes at SS and FF | run 45's route before any ECO, with the lane's database before its ECOs: every lane scan pin timed; shift setup met, shift hold -47.0 ps at SS (lane 3's floor rows into the ingress) and -23.2 ps at FF; func SS setup -109.5 ps, hold -47.0 ps; func FF setup +76.4 ps, hold -23.2 ps (`runs/top_45.rst`); run 42's route before any ECO: func SS setup -176.1 ps, hold -65.2 ps (lane 1's floor rows into the ingress); func FF setup +36.6 ps, hold -31.4 ps; its shift figures timed no flop behind a clock gate, because the shift constraints then held test_mode at 1; run 15's route (old interface): func SS setup -666.0 ps, func FF hold -92.9 ps | `make impl-flat-timing TOP_FINAL=7_route` on top_42 (`runs/top_42_own.rst`); run 15's route | open, in `signoff/pending` |
| scan chains and four-state reset | flush without mismatch; no control output unknown after reset | lane: 9,678 flops on 4 chains, no mismatch; 8 control outputs, none unknown over 400 cycles; top: both resets and `rst_n` alone, 11 control outputs, none unknown over 400 cycles on the RTL and on run 45's routed netlist with the lane's database before its ECOs; `rst_n` alone failed on the RTL before commit 9847913 (790 unknown samples); the top's scan flush last ran on run 15's route (old interface) | `make scan-flush-lane`, `make fourstate-lane` on lane_14; `make fourstate-rtl` and `make fourstate-top` on top_45; `make scan-flush-top` on run 15's route | met, the top's scan flush not run on a current route |
| flops behind clock gates | >= 90% | lane 93.3%, top 90.7% (synthesized, half-row reads) | synthesis at commit 285296c | met |
| SLVT share of cells | <= 32% | lane 3.4% of 48,353 cells after the threshold swap; top 25.4% (old interface) | lane_14; run 15's route | met |
| ingress rate, incompressible | >= 258 Gb/s | 265.4 Gb/s; the redundant workload 231.7 Gb/s | bench `+test=literal`, `+test=workload` at commit 285296c | met in RTL simulation |
| history round trip | fixed, at most six cycles without contention | five cycles from the lane's request register to its response register, asserted at the lane pins (four cycles pin to pin) | bench at commit 285296c | met in RTL simulation |
| coverage | >= 90% of lines and branches | 100% and 100% on both levels, two argued exclusions | `make coverage` at commit 0ebfd5f | met |
| mutants (sign-off) | 85% of all, 70% of the control set | 28 of 30 and 18 of 20; four survivors argued equivalent | `signoff run signoff/rec_top.toml --only mutants` at commit 0ebfd5f, and the same at 409724f (`make function-top`) | met |
| lane cells | about 24,000 (planned size 48,000, at most 1.5 times that) | 42,117 synthesized | synthesis at commit 285296c | over the estimate, under the limit |
| top cells of its own | about 16,000 (planned size 32,000, at most 1.5 times that) | 32,050 synthesized | synthesis at commit 285296c | over the estimate, under the limit |

Every timing figure that passes through an SRAM rests on the kit's typical
SRAM view and is an estimate.

Known weaknesses:

- The lane's shift constraints still hold `test_mode` at 1, so sign-off's
  shift checks of the lane time no lane flop behind a clock gate (93.3% of
  its flops). The lane's own stage scripts free it before their repairs. The
  lane did not change when the top's shift constraints were mended.
- The four-state runs hold every input but the resets at 0, so they send no
  traffic and make no register access.
- Run top_45's own checks read the lane's database before its two ECOs,
  because the lane's rebuild was stopped after its route, and sign-off's
  power and drop could not run without the lane's GDS.
- Run top_45's tree, repair and route stages read the shift constraints
  without the budget on `test_mode` (commit 7b56502 came after), so no stage
  repaired the hold misses at the clock gates' SE pins that sign-off reads.
- The lane's hold slack at FF is +2.5 ps (lane sign-off run 05), a thin
  margin, and its setup slack +10.3 ps rests on a threshold repair of 39
  cells after the last route.
- The only top route that converged (run top_26, 66 violations after nine
  passes) has 17 um pin channels, over the requirements' 12 um limit for a
  channel; with 12 um channels no route has converged yet. The global route
  does not predict the detailed route here: runs 23 to 26 all had no
  overflow.
- With the CRC in the east row end, the beat bus crosses the die to it and
  setup at placement misses by 99.8 ps (run top_32), over the -47 ps that the
  specification allows at placement; no run has yet shown whether the tree
  and route repairs recover it.
- The global route takes about a fifth of the gather chain's hops between
  pairs round the banks through the strips (run top_32), which the route's
  critical-net and resistance options reduce but do not end (167 of 1,024
  in a trial); with the options, the hops that come down from M6 into pin
  channel 0 crowd its east side (43 violations in run top_33).
- The egress's arrival logic beside lane 0's descriptor pins, in the south
  strip at x 140 to 170 um, is the largest spot left in runs top_32 to top_34
  (41, 143 and 101 violations). Its cells' pin density there (at most 172
  pins in 3 um squares) is below that of the pin channels' selects, which
  route clean, so density alone is not the cause. With the strips' M2 and M4
  adjusted (run top_35) the strips route clean, but 368 violations then
  crowd pin channel 0's station, where the trunk comes down and the egress's
  gates and their trees' first buffers stand; no flow change cures both.
- Cells pushed out of pin channel 0's south mouth gathered at the keep-out's
  east edge, where run top_32 left 36 violations at x 108 to 110 um.
- Sessions with SS and FF loaded together time `lite_clk`'s launch at SS
  with the FF corner's cell delays (OpenSTA, the generated clock on the
  divider's gate): on run top_35's route such a session read hold -143.5 ps
  at SS and -196.4 ps at FF on clk to `lite_clk` crossings, against -8.1 ps
  with SS alone, as sign-off reads it. The tree stage now repairs clk's hold
  paths with both corners loaded and false paths on `lite_clk` in the
  session, and `lite_clk`'s paths one corner a session (commit eb2451b): a
  session with FF alone sees no setup at SS, and on run top_38's route 120 of
  the 522 endpoints that missed setup at SS had that session's hold buffers
  on their worst path. The top's ECO loads SS alone, and a second ECO at FF
  alone (commit e57061f) is written but has not run. The tree repair's
  setup, the route stage and the threshold swap still run with both corners.
- The top's ECO on a routed database made setup worse on run top_38's route
  (-159.8 to -828.8 ps at SS, `runs/top_38_eco.rst`): the nets that it routes
  again take long ways round the congested strips, and its setup repair
  inserted no buffer (RSZ-0075, "makeBufferedNet failed", on 113 drivers of
  the critical nets). The estimate at its end (-60.7 ps) counted the
  rerouted nets' old parasitics. `make signoff` still runs it.
- The tree stage's flat skew at SS is 151 to 190 ps with placement
  estimates (runs top_39 to top_42), against 100 ps; the latest registers
  are the ingress's pipeline registers in the strips at the row's middle, at
  the far end of a gate branch of lane pair 0/2's region (run 40's tree
  report). Sign-off's 5% early and late derates on a clock of about 600 ps
  add some 50 ps to every path between branches.
- The port budgets count from the register that `at_mean_arrival` picks
  when the constraints are read; the top's stages read them before their
  parasitics until commit c117c42, which reads them again afterwards.
- The top places without the timing-driven mode, which diverged with the
  pin channels' soft blockages (run top_26); placement setup slack fell from
  +20.0 to -22.9 ps.
- With the channels' logic moved to the strips, the tree's spread at SS
  grew to 170.0 ps in run top_27 (116.9 ps in top_26), in the middle branch
  and the gate branches beside lanes 0 and 2; not traced yet.
- The clock stages between the tree and the route time the trunk as
  default-width M5, so their clock figures are worse than the tree stage's
  and the global route's.
- The top's clock slew at TT fails the 60 ps limit on 123 pins in the trunk
  trial (run top_19), on long gate branches without the rule or a repeater.
- With the split leaves, the drop on VSS is over the limit (2.13%, run
  top_38; 2.11% after its ECO) at pin channel 2's station. Its cause: two
  gate branch heads and two ingress gate trees' first buffers stand over
  pair 2's west bank when the station spread reads its heaps, and the
  legalizer then stacks all four at the channel's west edge. Commit be93222
  reads the heaps after a legalization; run 42's tree spreads all eleven
  large clock cells at that station 2.16 um apart, and sign-off's drop
  passes on its route (1.52% and 1.58%). The own IR check has not run on a
  routed top.
- The gap between the north lanes, where it meets the north strip (x 210
  to 230 um), holds 33 of run top_40's 35 violations and all 60 of run
  top_42's (M2 to M4), with 578 ingress cells and about 150 long-wire
  buffers in a 24 x 12 um window at 42% of its area; no flow change
  addresses it yet. The hops that came down from M6 beside pin
  channel 0 (55 of run 38's 86) left no violation there in run 40, with half
  of M5 and M7 taken in the global route.
- The global route's estimate after its repair reads 139 to 159 ps better
  than sign-off's extraction of the detailed route (runs top_38 and top_40),
  with and without the per-layer fit, and the route stage's repair aims at
  that estimate. On run 40's netlist the estimate's wire capacitance agrees
  with the extraction on average (1.004 in sum over 9,939 nets), but the
  worst path's hops run up to 1.67 times their estimate (detours on M5, M4
  and M3), and its clocks 63 ps further apart (`runs/top_40.rst`). The
  repair's 50 ps margin (commit 108201c) has not been through a detailed
  route yet.
- The top's ECO could touch the trunk's nets: on run top_35's route its
  incremental global route dropped the trunk's rule on two of them
  (GRT-0273, `runs/top_35_eco.rst`), and that route took 53 minutes. On run
  top_38's route the same stage took about 4 minutes and dropped no rule.
  The ECO now stops if a cell on a trunk net would change, and its rounds
  fail if a trunk net's wires differ from the route's.
- Splitting the builder's spread leaves (commit ab87df1) widened the tree
  stage's flat skew on run 34's placement from 162.9 to 184.7 ps at SS and
  from 108.0 to 123.7 ps at FF; the cause is not traced.
- The egress credit loop (`u_egress/credit_seq`) reads the lanes'
  descriptors from all four corners and missed setup by 102.5 ps at
  placement in run 22.
- The latency limits of the bench's window phase are the measured figures of
  commit 0ebfd5f, not a rule of the specification (`runs/mutants_02.rst`).
- Four mutants survive sign-off's mutant draw and are argued equivalent, one
  of them only in two-state logic (`runs/mutants_02.rst`).
- The power and IR tables in the integration notes come from the databases
  with whole-row reads (`runs/power_ir_loads.rst`), and the own IR check
  carries clocks at full rate at every load there, so its per-load figures
  are upper bounds. Those drop runs also left out wire capacitance.
- The top has not been closed on the committed lane views yet, and `make
  views` and `make views-check` ran on the whole-row databases.
- `make signoff` has not been run end to end from a clean checkout since the
  trunk was held fixed in the ECO (commit 8e9101a) and guarded (commit
  5d79332); its stages have been run one at a time through make, with the
  commits named in the records.
- With the trunk's wires FIXED, the ECO's routing rounds cannot repair a
  violation on the trunk itself. The detailed router reads a wire's segments
  from the database at the layer's default width, so the rounds see each
  0.16 um trunk segment through a guard rectangle of its own shape
  (`flow/top/trunk_wire.py`), which comes off after the rounds. The cleanup
  stage (`make top-cleanup`, off the way to sign-off) reads the trunk
  without guards.
- Nets that the route's gate cloning names `clone_1_u_ingress/...` hold a
  slash in a flat name, and the second ECO's session cannot match 37 of
  their SPEF lines (STA-1650), so it times them without their wires.

## RTL freeze

The RTL was frozen at commit 7378b4c. After the freeze an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The
changes since:

- assertions only, for failing gate-level runs of lane sign-off run 01 and
  top sign-off run 01 (commits after 7378b4c and 040bf56); synthesis ignores
  them;
- half-row history reads in the lane, the crossbar and the history, and the
  egress merge in two steps (commits 0aabc47 and 285296c), for the strips'
  routing in top run 15 (`runs/top_15.rst`) and the review of the revised
  plan (`doc/design_review.rst`, findings 17 to 20);
- the history banks store each row with its halves interleaved bit by bit
  (commit 409724f), in `rec_history` alone, for the pin channels' routing
  in top runs 23 and 24 (`runs/top_25.rst`);
- an assertion that every lane still reports busy when the reset tail ends
  (commit 1f9e630), for finding 17;
- `rec_clocks` takes the synchronized `s_axil_aresetn` at every edge of a
  core reset (commit 9847913), in the top alone, for the four-state run with
  `rst_n` alone, which failed with `s_axil_bvalid` and `s_axil_rvalid`
  unknown after the reset (`make fourstate-rtl`, `runs/top_45.rst`).

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS on both levels is signed off. It also needs Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, GNU make,
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and, for
`make model` only, the Debian package `rumur`.

## Running

| command | what it does |
|---|---|
| `make -j4 ci` | the test command of CI: sign-off's lock, design, bench and mutant checks on both levels, coverage, the top's four-state reset runs on its RTL, the lane through placement with its gate, floorplan check and early sign-off, and the top's early sign-off on its netlist |
| `make bench` | the twelve testbench runs on the RTL |
| `make coverage` | line and branch coverage of both levels from the twelve runs, failing below 90% |
| `make lane-cts`, `make lane-route`, `make lane-eco`, `make lane-eco2`, `make lane-gds`, `make lane-abstract` | the lane's scan stitching and clock tree, routing, the two ECOs on the routed lane (the second with its threshold swap), GDS and hand-off views |
| `make top-place` | the top through placement on the lane's abstract |
| `make top-scan top-stitch top-cts top-route top-cleanup top-eco top-report top-gds top-views` | the top's back end after placement: the route, the cleanup of the violations that it leaves (not on the way to sign-off since run top_31), the ECO on the routed top with its threshold repair, and the report, GDS and views of the ECO's database |
| `make scan-flush-lane`, `make fourstate-lane` (and `-top`) | the scan flush and the four-state reset simulation on netlists written from the databases; the top's runs once with both resets and once with `rst_n` alone |
| `make fourstate-rtl` | the top's two four-state reset runs on its RTL, elaborated by Yosys, since Icarus reads neither the RTL's concurrent assertions nor its packed-array parameters |
| `make impl-checks` | utilization, SLVT share, gated share, insertion and skew, static IR and flat timing |
| `make power`, `make power-final` | gate-level idle, one-lane and workload runs, their power ratios and the SRAM enable check, on the synthesized netlists or on netlists written from both final databases |
| `make model` | the Murphi models (not in CI) |
| `make top-budget`, `make top-budget-grt` | the top's track budget on the placed or globally routed top, failing over the aims |
| `make views`, `make views-check` | the hand-off views of both levels in `build/views`, and their check in a fresh OpenROAD session and in KLayout |
| `make power-loads` | idle, one-lane and full-load power of both levels, their shares, and the static IR at each load |
| `make impl-ir-map` | the top's full-load drop map |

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
